// Carries each slot's word kind and header beat alongside the arithmetic, stages 3 to 14.
module slot_pipeline (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_word_valid,      // stage 2
    input  logic [1:0]  in_word_kind,
    input  logic        in_pixel,
    input  logic        in_header_valid,
    input  logic [2:0]  in_header_index,
    input  logic [31:0] in_header_data,

    output logic        counter_pixel,      // stage 9
    output logic        counter_header,

    output logic        pose_header_valid,  // stage 12
    output logic [2:0]  pose_header_index,
    output logic [31:0] pose_header_data,

    output logic        grid_word_valid,    // stage 14
    output logic [1:0]  grid_word_kind,
    output logic        grid_header_valid,
    output logic [2:0]  grid_header_index,
    output logic [15:0] grid_header_high,

    output logic [3:0]  words,              // stages 2 to 14
    output logic        occupied
);

    localparam int FIRST = 3;
    localparam int LAST  = 14;
    localparam int PIXEL_LAST = 9;

    logic [LAST:FIRST]       word_valid;
    logic [1:0]              word_kind    [FIRST:LAST];
    logic [PIXEL_LAST:FIRST] pixel;
    logic [LAST:FIRST]       header_valid;
    logic [2:0]              header_index [FIRST:LAST];
    logic [31:0]             header_data  [FIRST:LAST];

    // DELAY LINE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid   <= '0;
            pixel        <= '0;
            header_valid <= '0;
            for (int stage = FIRST; stage <= LAST; stage++) begin
                word_kind[stage]    <= 2'd0;
                header_index[stage] <= 3'd0;
                header_data[stage]  <= '0;
            end
        end else begin
            word_valid[FIRST]   <= in_word_valid;
            word_kind[FIRST]    <= in_word_kind;
            pixel[FIRST]        <= in_pixel;
            header_valid[FIRST] <= in_header_valid;
            header_index[FIRST] <= in_header_index;
            header_data[FIRST]  <= in_header_data;
            for (int stage = FIRST + 1; stage <= LAST; stage++) begin
                word_valid[stage]   <= word_valid[stage - 1];
                word_kind[stage]    <= word_kind[stage - 1];
                header_valid[stage] <= header_valid[stage - 1];
                header_index[stage] <= header_index[stage - 1];
                header_data[stage]  <= header_data[stage - 1];
            end
            for (int stage = FIRST + 1; stage <= PIXEL_LAST; stage++) begin
                pixel[stage] <= pixel[stage - 1];
            end
        end
    end

    // TAPS
    assign counter_pixel  = pixel[9];
    assign counter_header = header_valid[9];

    assign pose_header_valid = header_valid[12];
    assign pose_header_index = header_index[12];
    assign pose_header_data  = header_data[12];

    assign grid_word_valid   = word_valid[14];
    assign grid_word_kind    = word_kind[14];
    assign grid_header_valid = header_valid[14];
    assign grid_header_index = header_index[14];
    assign grid_header_high  = header_data[14][31:16];

    // OCCUPANCY
    always_comb begin
        words = {3'd0, in_word_valid};
        for (int stage = FIRST; stage <= LAST; stage++) begin
            words = words + {3'd0, word_valid[stage]};
        end
    end

    assign occupied = in_word_valid || in_header_valid || (|word_valid) || (|header_valid);

endmodule
