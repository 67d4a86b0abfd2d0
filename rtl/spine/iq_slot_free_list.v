// Payload slot free list

module iq_slot_free_list (
    input         clk,
    input         reset,
    input         taken_valid,
    input  [5:0]  taken_slot,
    input  [1:0]  free_valid,
    input  [11:0] free_slot,
    output        available,
    output [5:0]  slot
);

    reg  [63:0] free_q;
    reg  [6:0]  count_q;
    reg  [63:0] taken;
    reg  [63:0] returned;
    reg  [63:0] offered;
    reg  [7:0]  byte_any;
    reg  [2:0]  byte_index;
    reg  [7:0]  byte_bits;
    reg  [2:0]  bit_index;
    integer     index;

    // Take the slot granted in the last cycle and return up to two freed ones
    always @* begin
        taken = 64'd0;
        taken[taken_slot] = taken_valid;
        returned = 64'd0;
        for (index = 0; index < 2; index = index + 1) begin
            if (free_valid[index]) begin
                returned[free_slot[index*6 +: 6]] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            free_q <= {64{1'b1}};
            count_q <= 7'd64;
        end else begin
            free_q <= (free_q & ~taken) | returned;
            count_q <= count_q - {6'd0, taken_valid} + {6'd0, free_valid[0]} + {6'd0, free_valid[1]};
        end
    end

    // Keep a count beside the map so that availability does not wait for the map search
    assign available = (count_q > 7'd1) || ((count_q == 7'd1) && !taken_valid);

    // Offer the lowest free slot, a byte at a time. The grant of the last cycle is not yet in
    // free_q, so its slot is masked here, which keeps the grant off the free list update path.
    always @* begin
        offered = free_q & ~taken;
        for (index = 0; index < 8; index = index + 1) begin
            byte_any[index] = |offered[index*8 +: 8];
        end
        byte_index = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (byte_any[index]) begin
                byte_index = index[2:0];
            end
        end
        byte_bits = offered[byte_index*8 +: 8];
        bit_index = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (byte_bits[index]) begin
                bit_index = index[2:0];
            end
        end
    end

    assign slot = {byte_index, bit_index};

endmodule
