// Reads both wheel tracks after each frame, divides out height and variance, and fills the snapshot.
module readout
    import elevation_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          frame_end,
    input  logic [6:0]                    frame_row_base,
    output logic                          read_valid,
    output logic [UPD_DATA_BITS-1:0]      read_data,
    output logic                          read_last,
    input  logic                          read_accept,
    output logic                          busy,

    input  logic [3:0]                    rsp_valid,
    input  logic [3:0][7:0]               rsp_tag,
    input  logic [3:0][SUM_BITS-1:0]      rsp_sum,
    input  logic [3:0][WEIGHT_BITS-1:0]   rsp_weight,
    input  logic [3:0][DISTANCE_BITS-1:0] rsp_distance,

    input  logic [5:0]                    track0_column,
    input  logic [5:0]                    track1_column,
    input  logic [23:0]                   ref_variance,

    input  logic                          stream_busy,
    output logic                          stream_start,
    output logic                          snapshot_write,
    output logic [7:0]                    snapshot_address,
    output logic [31:0]                   snapshot_data
);

    // RESPONSE CAPTURE
    logic [3:0]                  capture_valid;
    logic [3:0][7:0]             capture_tag;
    logic [3:0][SUM_BITS-1:0]    capture_sum;
    logic [3:0][WEIGHT_BITS-1:0] capture_weight;
    logic [3:0][DISTANCE_BITS-1:0] capture_distance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid    <= '0;
            capture_tag      <= '0;
            capture_sum      <= '0;
            capture_weight   <= '0;
            capture_distance <= '0;
        end else begin
            capture_valid    <= rsp_valid;
            capture_tag      <= rsp_tag;
            capture_sum      <= rsp_sum;
            capture_weight   <= rsp_weight;
            capture_distance <= rsp_distance;
        end
    end

    // Only one READ is ever outstanding, so at most one tile answers in a cycle.
    logic                   merged_valid;
    logic [7:0]             merged_tag;
    logic [SUM_BITS-1:0]    merged_sum;
    logic [WEIGHT_BITS-1:0] merged_weight;
    logic [DISTANCE_BITS-1:0] merged_distance;

    always_comb begin
        merged_valid    = 1'b0;
        merged_tag      = '0;
        merged_sum      = '0;
        merged_weight   = '0;
        merged_distance = '0;
        for (int t = 0; t < 4; t++) begin
            merged_valid    = merged_valid | capture_valid[t];
            merged_tag      = merged_tag | ({8{capture_valid[t]}} & capture_tag[t]);
            merged_sum      = merged_sum | ({SUM_BITS{capture_valid[t]}} & capture_sum[t]);
            merged_weight   = merged_weight | ({WEIGHT_BITS{capture_valid[t]}} & capture_weight[t]);
            merged_distance = merged_distance | ({DISTANCE_BITS{capture_valid[t]}} & capture_distance[t]);
        end
    end

    // READ ISSUE
    logic                   active;
    logic [6:0]             row_base;
    logic [8:0]             entry;          // next READ, {window row, track}
    logic                   outstanding;
    logic                   response_full;
    logic [7:0]             response_tag;
    logic [SUM_BITS-1:0]    response_sum;
    logic [WEIGHT_BITS-1:0] response_weight;
    logic [DISTANCE_BITS-1:0] response_distance;
    logic [8:0]             written;
    logic                   divider_start;
    logic                   divider_busy;
    logic                   divider_done;
    logic [15:0]            height;
    logic [15:0]            variance;
    logic [7:0]             divider_tag;

    logic [6:0] read_row;
    logic [5:0] read_column;
    logic [7:0] read_tag;

    assign read_row    = row_base + entry[7:1];
    assign read_column = entry[0] ? track1_column : track0_column;
    assign read_tag    = {entry[0], entry[7:1]};

    // The previous profile is still read from the snapshot until its stream ends.
    assign read_valid = active && !entry[8] && !outstanding && !response_full && !stream_busy;

    always_comb begin
        read_data                  = '0;
        read_data[F_ROW_LSB +: 7]  = read_row;
        read_data[F_COL_LSB +: 6]  = read_column;
        read_data[F_TAG_LSB +: 8]  = read_tag;
    end

    assign read_last  = entry[7:0] == 8'hFF;

    assign divider_start = response_full && !divider_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active          <= 1'b0;
            row_base        <= '0;
            entry           <= '0;
            outstanding     <= 1'b0;
            response_full   <= 1'b0;
            response_tag    <= '0;
            response_sum    <= '0;
            response_weight <= '0;
            response_distance <= '0;
            divider_tag     <= '0;
            written         <= '0;
        end else begin
            if (frame_end) begin
                active   <= 1'b1;
                row_base <= frame_row_base;
                entry    <= '0;
                written  <= '0;
            end

            if (read_accept) begin
                outstanding <= 1'b1;
                entry       <= entry + 9'd1;
            end

            if (merged_valid) begin
                outstanding     <= 1'b0;
                response_full   <= 1'b1;
                response_tag    <= merged_tag;
                response_sum    <= merged_sum;
                response_weight <= merged_weight;
                response_distance <= merged_distance;
            end else if (divider_start) begin
                response_full <= 1'b0;
            end

            if (divider_start) begin
                divider_tag <= response_tag;
            end

            if (divider_done) begin
                written <= written + 9'd1;
                if (written == 9'd255) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // DECAYED WEIGHT FOR THE VARIANCE
    // The height divides the stored sum by the stored weight. The variance uses the
    // weight decayed over the response's age difference.
    logic [28:0] decayed_product;
    logic [19:0] decayed_weight;

    assign decayed_product = 29'(response_weight) * 29'(decay_factor(response_distance)) + 29'd128;
    assign decayed_weight  = decayed_product[27:8];

    // DIVIDER
    readout_divider u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (divider_start),
        .sum          (response_sum),
        .weight       (response_weight),
        .decayed_weight (decayed_weight),
        .ref_variance (ref_variance),
        .busy         (divider_busy),
        .done         (divider_done),
        .height       (height),
        .variance     (variance)
    );

    // SNAPSHOT WRITE
    assign snapshot_write   = divider_done;
    assign snapshot_address = {divider_tag[6:0], divider_tag[7]};
    assign snapshot_data    = {height, variance};
    assign stream_start     = divider_done && written == 9'd255;

    assign busy = active;

    // A random start state is not a reset one, so the checks wait for the first reset.
    // For the first clock edges the synchronizer and this level's reset register
    // still hold their random start values, so a reset counts only once it has
    // been low for four edges in a row.
    logic       checks_armed = 1'b0;
    logic [2:0] reset_edges  = 3'd0;

    always @(posedge clk) begin
        if (rst_n)
            reset_edges <= 3'd0;
        else if (reset_edges != 3'd4)
            reset_edges <= reset_edges + 3'd1;
        if (reset_edges == 3'd4)
            checks_armed <= 1'b1;
    end

    response_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        $onehot0(capture_valid) && !(merged_valid && (response_full || !outstanding)));

endmodule
