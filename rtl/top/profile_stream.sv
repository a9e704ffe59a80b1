// Streams the snapshot as 128 beats of both tracks on the profile AXI4-Stream.
module profile_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        early_rst_n,    // the reset one cycle ahead of rst_n

    input  logic        start,
    output logic        busy,

    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data,

    output logic        prof_tvalid,
    input  logic        prof_tready,
    output logic [63:0] prof_tdata,
    output logic        prof_tlast
);

    // FETCH
    // A snapshot read returns in read_data three cycles after read_enable.
    logic       active;
    logic [6:0] fetch_row;
    logic       fetch_done;
    logic       fetch_high;       // second word of the row goes out this cycle
    logic       fetch_waiting;    // row requested, not yet in staging
    logic [2:0] return_valid;
    logic [2:0] return_high;
    logic [2:0] return_last;

    logic [63:0] staging;
    logic        staging_valid;
    logic        staging_last;
    logic        fetch_low;
    logic        load_output;

    assign fetch_low    = active && !fetch_done && !fetch_high && !fetch_waiting && !staging_valid;
    assign read_enable  = fetch_low || fetch_high;
    assign read_address = {fetch_row, fetch_high};

    assign load_output = staging_valid && (!prof_tvalid || prof_tready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active        <= 1'b0;
            fetch_row     <= '0;
            fetch_done    <= 1'b0;
            fetch_high    <= 1'b0;
            fetch_waiting <= 1'b0;
            return_valid  <= '0;
            return_high   <= '0;
            return_last   <= '0;
            staging       <= '0;
            staging_valid <= 1'b0;
            staging_last  <= 1'b0;
        end else begin
            if (start) begin
                active     <= 1'b1;
                fetch_row  <= '0;
                fetch_done <= 1'b0;
            end else if (prof_tvalid && prof_tready && prof_tlast) begin
                active <= 1'b0;
            end

            fetch_high <= fetch_low;
            if (fetch_low) begin
                fetch_waiting <= 1'b1;
            end
            if (fetch_high) begin
                fetch_row <= fetch_row + 7'd1;
                if (fetch_row == 7'd127) begin
                    fetch_done <= 1'b1;
                end
            end

            return_valid <= {return_valid[1:0], read_enable};
            return_high  <= {return_high[1:0], fetch_high};
            return_last  <= {return_last[1:0], fetch_row == 7'd127};

            if (return_valid[2] && !return_high[2]) begin
                staging[31:0] <= read_data;
            end
            if (return_valid[2] && return_high[2]) begin
                staging[63:32] <= read_data;
                staging_valid  <= 1'b1;
                staging_last   <= return_last[2];
                fetch_waiting  <= 1'b0;
            end else if (load_output) begin
                staging_valid <= 1'b0;
            end
        end
    end

    // OUTPUT REGISTER
    // prof_tvalid falls on the earlier reset, so that no beat leaves in the cycle in
    // which the stream itself enters reset.
    always_ff @(posedge clk) begin
        if (!rst_n || !early_rst_n) begin
            prof_tvalid <= 1'b0;
        end else begin
            if (load_output) begin
                prof_tvalid <= 1'b1;
            end else if (prof_tready) begin
                prof_tvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prof_tdata <= '0;
            prof_tlast <= 1'b0;
        end else if (load_output) begin
            prof_tdata <= staging;
            prof_tlast <= staging_last;
        end
    end

    assign busy = active;

endmodule
