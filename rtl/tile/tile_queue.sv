// Update queue: a circular buffer behind a registered head entry.
module tile_queue
    import elevation_pkg::*;
(
    input  logic        clk,
    input  logic        rst_q,

    input  logic        arrive,
    input  logic        bypass,         // the arriving entry issues at once and is not kept
    input  logic [48:0] arrive_entry,
    input  logic        pop,            // only while head_valid

    output logic        head_valid,
    output logic [48:0] head_entry
);

    function automatic int bits_for(int value);
        int bits;
        bits = 1;
        while ((value >> bits) != 0)
            bits++;
        return bits;
    endfunction

    // The head register counts as one entry, so the buffer holds one fewer.
    localparam int BUFFER_DEPTH = UPDATE_QUEUE_DEPTH - 1;
    localparam int POINTER_BITS = bits_for(BUFFER_DEPTH - 1);
    localparam int COUNT_BITS   = bits_for(BUFFER_DEPTH);
    localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(BUFFER_DEPTH - 1);

    logic [48:0]             buffer [BUFFER_DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   count;

    logic head_free;
    logic from_buffer;
    logic to_buffer;

    // A bypass needs an empty queue, so it never competes with the buffer.
    assign head_free   = ~head_valid | pop;
    assign from_buffer = head_free & (count != '0);
    assign to_buffer   = arrive & ~(head_free & (count == '0));

    // HEAD
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            head_valid <= 1'b0;
            head_entry <= '0;
        end else if (head_free) begin
            head_valid <= from_buffer | (arrive & ~bypass);
            head_entry <= from_buffer ? buffer[read_pointer] : arrive_entry;
        end
    end

    // BUFFER
    // Credits keep the slot at the write pointer free, so every arrival is written
    // there and only the pointer depends on where the entry really goes.
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            for (int i = 0; i < BUFFER_DEPTH; i++)
                buffer[i] <= '0;
        end else if (arrive) begin
            buffer[write_pointer] <= arrive_entry;
        end
    end

    // POINTERS
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (from_buffer)
                read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
            if (to_buffer)
                write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
            count <= count + COUNT_BITS'(to_buffer) - COUNT_BITS'(from_buffer);
        end
    end

    // A random start state is not a reset one, so the checks wait for the first reset.
    logic checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_q)
            checks_armed <= 1'b1;
    end

    // Credits bound the occupancy, so an arrival never finds the buffer full.
    overflow_check: assert property (@(posedge clk) disable iff (!rst_q || !checks_armed)
        !(to_buffer && !from_buffer && count == COUNT_BITS'(BUFFER_DEPTH)));

endmodule
