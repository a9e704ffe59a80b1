// Grid tile partition: 2,048 cells in eight banks, fused by read-modify-write.
module grid_tile
    import elevation_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [1:0]               tile_id,

    // OPERATIONS FROM DISPATCH
    input  logic                     upd_valid,
    input  logic [2:0]               upd_op,
    input  logic [UPD_DATA_BITS-1:0] upd_data,
    output logic                     upd_credit,

    // READ RESPONSE
    output logic                     rsp_valid,
    output logic [7:0]               rsp_tag,
    output logic [SUM_BITS-1:0]      rsp_sum,
    output logic [WEIGHT_BITS-1:0]   rsp_weight,
    output logic [DISTANCE_BITS-1:0] rsp_distance,

    // MBIST
    input  logic                     bist_en,
    input  logic                     bist_valid,
    input  logic                     bist_write,
    input  logic                     bist_data,
    input  logic [7:0]               bist_addr,
    input  logic                     bist_clear,
    output logic [7:0]               bist_fail,

    // SCAN, STITCHED AFTER SYNTHESIS
    // verilator lint_off UNUSEDSIGNAL
    input  logic                     scan_en,
    input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

    assign scan_out = '0;

    // RESET REGISTER
    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_n;
    end

    // INPUT REGISTERS
    logic                     upd_valid_q;
    logic [2:0]               upd_op_q;
    logic [UPD_DATA_BITS-1:0] upd_data_q;
    logic [1:0]               tile_id_q;
    logic                     bist_en_q;
    logic                     bist_valid_q;
    logic                     bist_write_q;
    logic                     bist_data_q;
    logic [7:0]               bist_addr_q;
    logic                     bist_clear_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            upd_valid_q  <= 1'b0;
            upd_op_q     <= 3'd0;
            upd_data_q   <= '0;
            tile_id_q    <= 2'd0;
            bist_en_q    <= 1'b0;
            bist_valid_q <= 1'b0;
            bist_write_q <= 1'b0;
            bist_data_q  <= 1'b0;
            bist_addr_q  <= 8'd0;
            bist_clear_q <= 1'b0;
        end else begin
            upd_valid_q  <= upd_valid;
            upd_op_q     <= upd_op;
            upd_data_q   <= upd_data;
            tile_id_q    <= tile_id;
            bist_en_q    <= bist_en;
            bist_valid_q <= bist_valid;
            bist_write_q <= bist_write;
            bist_data_q  <= bist_data;
            bist_addr_q  <= bist_addr;
            bist_clear_q <= bist_clear;
        end
    end

    // DECODE
    logic        new_point;
    logic        new_zero;
    logic        new_read;
    logic        new_clear;
    logic        new_refresh;
    logic        new_frame;
    logic [2:0]  new_bank;
    logic [7:0]  new_word;
    logic [8:0]  new_footprint;
    logic [7:0]  new_range;
    logic [15:0] new_payload;

    tile_decode u_decode (
        .tile_id      (tile_id_q),
        .valid        (upd_valid_q),
        .op           (upd_op_q),
        .data         (upd_data_q),
        .is_point     (new_point),
        .weight_zero  (new_zero),
        .is_read      (new_read),
        .is_clear     (new_clear),
        .is_refresh   (new_refresh),
        .is_frame     (new_frame),
        .bank         (new_bank),
        .word         (new_word),
        .footprint    (new_footprint),
        .range_weight (new_range),
        .payload      (new_payload)
    );

    // UPDATE QUEUE
    logic        pop;
    logic        bypass;
    logic        head_valid;
    logic [48:0] head_entry;

    tile_queue u_queue (
        .clk          (clk),
        .rst_q        (rst_q),
        .arrive       (upd_valid_q),
        .bypass       (bypass),
        .arrive_entry ({new_point & ~new_zero, new_read, new_clear, new_refresh, new_frame,
                        new_bank, new_word, new_footprint, new_range, new_payload}),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_entry   (head_entry)
    );

    logic        head_update;
    logic        head_read;
    logic        head_clear;
    logic        head_refresh;
    logic        head_frame;
    logic [2:0]  head_bank;
    logic [7:0]  head_word;
    logic [8:0]  head_footprint;
    logic [7:0]  head_range;
    logic [15:0] head_payload;

    assign {head_update, head_read, head_clear, head_refresh, head_frame,
            head_bank, head_word, head_footprint, head_range, head_payload} = head_entry;

    // SCHEDULER
    logic       issue_update;
    logic [7:0] frame;
    logic       refresh_empty;
    logic [7:0] access_ce;
    logic [7:0] access_we;
    logic [7:0] read_word;
    logic [7:0] write_word;
    logic [7:0] data_select;
    logic       data_identity;
    logic       merge_clear;
    logic [3:0] merge_forward;
    logic       chain;
    logic       previous;
    logic       accumulate_update;
    logic       response_valid;
    logic [7:0] response_tag;

    tile_scheduler u_scheduler (
        .clk               (clk),
        .rst_q             (rst_q),
        .bist_hold         (bist_en_q),
        .head_valid        (head_valid),
        .head_update       (head_update),
        .head_read         (head_read),
        .head_clear        (head_clear),
        .head_refresh      (head_refresh),
        .head_frame        (head_frame),
        .head_bank         (head_bank),
        .head_word         (head_word),
        .head_tag          (head_payload[7:0]),
        .pop               (pop),
        .arrive            (upd_valid_q),
        .arrive_point      (new_point),
        .arrive_zero       (new_zero),
        .arrive_read       (new_read),
        .arrive_clear      (new_clear),
        .arrive_refresh    (new_refresh),
        .arrive_frame      (new_frame),
        .arrive_bank       (new_bank),
        .arrive_word       (new_word),
        .arrive_tag        (new_payload[7:0]),
        .bypass            (bypass),
        .issue_update      (issue_update),
        .credit            (upd_credit),
        .frame             (frame),
        .refresh_empty     (refresh_empty),
        .access_ce         (access_ce),
        .access_we         (access_we),
        .read_word         (read_word),
        .write_word        (write_word),
        .data_select       (data_select),
        .data_identity     (data_identity),
        .merge_clear       (merge_clear),
        .merge_forward     (merge_forward),
        .chain             (chain),
        .previous          (previous),
        .accumulate_update (accumulate_update),
        .response_valid    (response_valid),
        .response_tag      (response_tag)
    );

    // WEIGHT PIPELINE
    logic signed [15:0] update_height;
    logic [11:0]        weight;
    logic signed [27:0] weighted_height;
    logic signed [29:0] halving_height;

    tile_weight u_weight (
        .clk             (clk),
        .rst_q           (rst_q),
        .issue_update    (issue_update),
        .footprint       (head_valid ? head_footprint : new_footprint),
        .range_weight    (head_valid ? head_range : new_range),
        .height          (head_valid ? head_payload : new_payload),
        .update_height   (update_height),
        .weight          (weight),
        .weighted_height (weighted_height),
        .halving_height  (halving_height)
    );

    // BANKS
    logic [7:0]  access_addr [8];
    logic [63:0] write_data;
    logic [63:0] bank_data   [8];

    always_comb begin
        for (int b = 0; b < 8; b++)
            access_addr[b] = access_we[b] ? write_word : read_word;
    end

    tile_bank u_bank0 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[0]),
        .access_we   (access_we[0]),
        .access_addr (access_addr[0]),
        .write_data  (write_data),
        .read_data   (bank_data[0]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[0])
    );

    tile_bank u_bank1 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[1]),
        .access_we   (access_we[1]),
        .access_addr (access_addr[1]),
        .write_data  (write_data),
        .read_data   (bank_data[1]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[1])
    );

    tile_bank u_bank2 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[2]),
        .access_we   (access_we[2]),
        .access_addr (access_addr[2]),
        .write_data  (write_data),
        .read_data   (bank_data[2]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[2])
    );

    tile_bank u_bank3 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[3]),
        .access_we   (access_we[3]),
        .access_addr (access_addr[3]),
        .write_data  (write_data),
        .read_data   (bank_data[3]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[3])
    );

    tile_bank u_bank4 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[4]),
        .access_we   (access_we[4]),
        .access_addr (access_addr[4]),
        .write_data  (write_data),
        .read_data   (bank_data[4]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[4])
    );

    tile_bank u_bank5 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[5]),
        .access_we   (access_we[5]),
        .access_addr (access_addr[5]),
        .write_data  (write_data),
        .read_data   (bank_data[5]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[5])
    );

    tile_bank u_bank6 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[6]),
        .access_we   (access_we[6]),
        .access_addr (access_addr[6]),
        .write_data  (write_data),
        .read_data   (bank_data[6]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[6])
    );

    tile_bank u_bank7 (
        .clk         (clk),
        .rst_q       (rst_q),
        .access_ce   (access_ce[7]),
        .access_we   (access_we[7]),
        .access_addr (access_addr[7]),
        .write_data  (write_data),
        .read_data   (bank_data[7]),
        .bist_en     (bist_en_q),
        .bist_valid  (bist_valid_q),
        .bist_write  (bist_write_q),
        .bist_data   (bist_data_q),
        .bist_addr   (bist_addr_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail[7])
    );

    // DECAY
    logic [35:0] decayed_sum;
    logic [19:0] decayed_weight;
    logic        decayed_empty;
    logic [DISTANCE_BITS-1:0] decayed_distance;
    logic [35:0] history_sum    [4];
    logic [19:0] history_weight [4];
    logic [3:0]  history_empty;

    tile_decay u_decay (
        .clk            (clk),
        .rst_q          (rst_q),
        .frame          (frame),
        .bank_data      (bank_data),
        .data_select    (data_select),
        .identity       (data_identity),
        .update_height  (update_height),
        .merge_clear    (merge_clear),
        .merge_forward  (merge_forward),
        .history_sum    (history_sum),
        .history_weight (history_weight),
        .history_empty  (history_empty),
        .decayed_sum    (decayed_sum),
        .decayed_weight (decayed_weight),
        .decayed_empty  (decayed_empty),
        .decayed_distance (decayed_distance)
    );

    // ACCUMULATE
    tile_accumulate u_accumulate (
        .clk               (clk),
        .rst_q             (rst_q),
        .frame             (frame),
        .decayed_sum       (decayed_sum),
        .decayed_weight    (decayed_weight),
        .decayed_empty     (decayed_empty),
        .decayed_distance  (decayed_distance),
        .chain             (chain),
        .previous          (previous),
        .accumulate_update (accumulate_update),
        .weight            (weight),
        .weighted_height   (weighted_height),
        .halving_height    (halving_height),
        .refresh_empty     (refresh_empty),
        .write_data        (write_data),
        .history_sum       (history_sum),
        .history_weight    (history_weight),
        .history_empty     (history_empty),
        .response_valid    (response_valid),
        .response_tag      (response_tag),
        .rsp_valid         (rsp_valid),
        .rsp_tag           (rsp_tag),
        .rsp_sum           (rsp_sum),
        .rsp_weight        (rsp_weight),
        .rsp_distance      (rsp_distance)
    );

endmodule
