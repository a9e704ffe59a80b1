// Sizes, operation codes and word layouts shared by every level.
package elevation_pkg;

    // SIZING
    localparam int UPDATE_QUEUE_DEPTH = 16;     // tile queue entries, 8 to 32
    localparam int POINT_CREDITS      = 8;      // dispatch input buffer, front end side

    // SCAN CHAINS PER LEVEL
    localparam int TOP_SCAN_CHAINS  = 8;
    localparam int FE_SCAN_CHAINS   = 16;
    localparam int TILE_SCAN_CHAINS = 16;
    localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + FE_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS;

    // POINT WORD KINDS (pt_data[63:62])
    localparam logic [1:0] PT_POINT = 2'd0;
    localparam logic [1:0] PT_START = 2'd1;
    localparam logic [1:0] PT_END   = 2'd2;

    // TILE OPERATIONS (upd_op)
    localparam logic [2:0] OP_POINT   = 3'd0;
    localparam logic [2:0] OP_READ    = 3'd1;
    localparam logic [2:0] OP_CLEAR   = 3'd2;
    localparam logic [2:0] OP_REFRESH = 3'd3;
    localparam logic [2:0] OP_FRAME   = 3'd4;

    // POINT PAYLOAD FIELDS (pt_data and upd_data)
    localparam int F_ROW_LSB    = 0;    // [6:0] ring row
    localparam int F_COL_LSB    = 7;    // [12:7] column, or [11:7] column pair
    localparam int F_VOID_R1    = 13;
    localparam int F_VOID_C1    = 14;
    localparam int F_FX_LSB     = 15;   // [18:15]
    localparam int F_FY_LSB     = 19;   // [22:19]
    localparam int F_WRANGE_LSB = 23;   // [30:23]
    localparam int F_HEIGHT_LSB = 31;   // [46:31]
    localparam int F_TAG_LSB    = 13;   // READ: [20:13] {track, window row}

    localparam int UPD_DATA_BITS = 47;

    // CELL WORD
    localparam int SUM_BITS    = 36;
    localparam int WEIGHT_BITS = 20;
    localparam int AGE_BITS    = 8;
    localparam int AGE_LIMIT   = 32;    // an age difference of 32 or more is empty
    localparam int DISTANCE_BITS = 5;   // age difference of a READ response

    // k[d] = round(256 * 2^(-d/8))
    function automatic logic [8:0] decay_factor(input logic [4:0] distance);
        case (distance)
            5'd0:  decay_factor = 9'd256;
            5'd1:  decay_factor = 9'd235;
            5'd2:  decay_factor = 9'd215;
            5'd3:  decay_factor = 9'd197;
            5'd4:  decay_factor = 9'd181;
            5'd5:  decay_factor = 9'd166;
            5'd6:  decay_factor = 9'd152;
            5'd7:  decay_factor = 9'd140;
            5'd8:  decay_factor = 9'd128;
            5'd9:  decay_factor = 9'd117;
            5'd10: decay_factor = 9'd108;
            5'd11: decay_factor = 9'd99;
            5'd12: decay_factor = 9'd91;
            5'd13: decay_factor = 9'd83;
            5'd14: decay_factor = 9'd76;
            5'd15: decay_factor = 9'd70;
            5'd16: decay_factor = 9'd64;
            5'd17: decay_factor = 9'd59;
            5'd18: decay_factor = 9'd54;
            5'd19: decay_factor = 9'd49;
            5'd20: decay_factor = 9'd45;
            5'd21: decay_factor = 9'd41;
            5'd22: decay_factor = 9'd38;
            5'd23: decay_factor = 9'd35;
            5'd24: decay_factor = 9'd32;
            5'd25: decay_factor = 9'd29;
            5'd26: decay_factor = 9'd27;
            5'd27: decay_factor = 9'd25;
            5'd28: decay_factor = 9'd23;
            5'd29: decay_factor = 9'd21;
            5'd30: decay_factor = 9'd19;
            5'd31: decay_factor = 9'd17;
            default: decay_factor = 9'd0;
        endcase
    endfunction

    // MBIST
    localparam int MACRO_COUNT = 35;
    localparam int MARCH_WORDS = 256;

endpackage
