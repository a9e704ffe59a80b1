// Serial divider that computes the 64 reciprocal seeds and writes them into the seed table.
module seed_fill (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fill_request,   // cfg_seed_fill
    input  logic        bist_en,
    output logic        busy,
    output logic        write,
    output logic [5:0]  write_index,
    output logic [26:0] write_value
);

    // seed[i] = floor(2^43 / (65536 + 1024*i + 512)). The dividend's bits above 26 leave
    // a partial remainder of 2^16 and no quotient bits, so 27 steps remain.
    localparam logic [16:0] FIRST_REMAINDER = 17'h10000;
    localparam logic [4:0]  LAST_STEP       = 5'd26;

    logic        start;
    logic        active;
    logic        write_delayed;
    logic [5:0]  index;
    logic [4:0]  step;
    logic [16:0] remainder;
    logic [25:0] quotient;

    // DIVIDER STEP
    logic [16:0] divisor;
    logic [17:0] doubled;
    logic [16:0] difference;
    logic        quotient_bit;
    logic [16:0] next_remainder;

    assign divisor        = {1'b1, index, 1'b1, 9'd0};
    assign doubled        = {remainder, 1'b0};
    assign difference     = doubled[16:0] - divisor;
    assign quotient_bit   = doubled >= {1'b0, divisor};
    assign next_remainder = quotient_bit ? difference : doubled[16:0];

    // SEQUENCE
    // Busy stays high until the last word has reached the macro, two cycles after its write request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start         <= 1'b1;
            busy          <= 1'b1;
            active        <= 1'b0;
            write         <= 1'b0;
            write_delayed <= 1'b0;
            write_index   <= 6'd0;
            write_value   <= '0;
            index         <= 6'd0;
            step          <= 5'd0;
            remainder     <= '0;
            quotient      <= '0;
        end else begin
            start         <= fill_request;
            busy          <= fill_request | start | active | write | write_delayed;
            write_delayed <= write;
            write         <= 1'b0;
            if (start) begin
                active    <= 1'b1;
                index     <= 6'd0;
                step      <= 5'd0;
                remainder <= FIRST_REMAINDER;
                quotient  <= '0;
            end else if (active && !bist_en) begin
                if (step == LAST_STEP) begin
                    write       <= 1'b1;
                    write_index <= index;
                    write_value <= {quotient, quotient_bit};
                    index       <= index + 6'd1;
                    step        <= 5'd0;
                    remainder   <= FIRST_REMAINDER;
                    quotient    <= '0;
                    active      <= index != 6'd63;
                end else begin
                    step      <= step + 5'd1;
                    remainder <= next_remainder;
                    quotient  <= {quotient[24:0], quotient_bit};
                end
            end
        end
    end

endmodule
