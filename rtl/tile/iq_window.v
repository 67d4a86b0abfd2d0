// Issue window
module iq_window #(
    parameter integer DEPTH = 12,
    parameter integer WIDTH = 51
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_op,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_op,
    output wire             full,
    output wire             empty
);

    // The head sits in its own register and the rest of the window is a ring
    // behind it, so the select loop never reads through the ring multiplexer.
    // The ring has one slot more than it can hold. The slot under the write
    // pointer is then always free and is written on every cycle, which keeps
    // the late push off the enables of the ring.
    localparam integer COUNT = $clog2(DEPTH + 1);
    localparam [COUNT-1:0] ONE = 1;
    localparam [COUNT-1:0] LIMIT = DEPTH[COUNT-1:0];

    reg [WIDTH-1:0] ring [0:DEPTH-1];
    reg [DEPTH-1:0] read_q;
    reg [DEPTH-1:0] write_q;
    reg [COUNT-1:0] count_q;
    reg [WIDTH-1:0] ring_op;

    wire ring_empty = count_q <= ONE;
    wire ring_pop = pop & ~ring_empty;
    wire head_takes_push = ~head_valid | (pop & ring_empty);
    wire ring_push = push & ~head_takes_push;

    assign full = count_q == LIMIT;
    assign empty = ~head_valid;

    // Write the ring
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (write_q[slot]) begin
                ring[slot] <= push_op;
            end
        end
    end

    // Read the oldest ring entry
    always @* begin
        ring_op = {WIDTH{1'b0}};
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            ring_op = ring_op | ({WIDTH{read_q[slot]}} & ring[slot]);
        end
    end

    // Advance pointers and count
    wire [DEPTH-1:0] read_next = {read_q[DEPTH-2:0], read_q[DEPTH-1]};
    wire [DEPTH-1:0] write_next = {write_q[DEPTH-2:0], write_q[DEPTH-1]};
    wire [COUNT-1:0] count_up = count_q + ONE;
    wire [COUNT-1:0] count_down = count_q - ONE;

    always @(posedge clk) begin
        if (rst) begin
            read_q <= {{(DEPTH-1){1'b0}}, 1'b1};
            write_q <= {{(DEPTH-1){1'b0}}, 1'b1};
            count_q <= {COUNT{1'b0}};
        end else begin
            if (ring_pop) begin
                read_q <= read_next;
            end
            if (ring_push) begin
                write_q <= write_next;
            end
            if (push & ~pop) begin
                count_q <= count_up;
            end else if (pop & ~push) begin
                count_q <= count_down;
            end
        end
    end

    // Refill the head
    // Pop selects between two values prepared ahead of it, because it
    // arrives at the end of the select loop.
    wire [WIDTH-1:0] refill_op = ring_empty ? push_op : ring_op;
    wire [WIDTH-1:0] hold_op = head_valid ? head_op : push_op;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= ~ring_empty | push;
        end else begin
            head_valid <= head_valid | push;
        end
    end

    always @(posedge clk) begin
        head_op <= pop ? refill_op : hold_op;
    end

endmodule
