// Shadow buffer
module iq_shadow #(
    parameter integer DEPTH = 16,
    parameter integer WIDTH = 51,
    parameter integer SLOT = 37,
    parameter integer AGE = 43,
    parameter [7:0] FAR_BEHIND = 8'd96,
    parameter integer INDEX = $clog2(DEPTH)
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             enter,
    input  wire [WIDTH-1:0] enter_op,
    input  wire             update,
    input  wire [INDEX-1:0] update_index,
    input  wire [3:0]       result_mask,
    input  wire             result_squash,

    input  wire             replay_take,
    input  wire             replay_ready,
    input  wire             replay_spec,
    input  wire [3:0]       miss_bins,
    input  wire [3:0]       dead_bins,

    output reg              replay_valid,
    output reg  [INDEX-1:0] replay_index,
    output reg  [WIDTH-1:0] replay_op,

    output wire             room_one,
    output wire             room_two,
    output wire             empty,

    input  wire [7:0]       age_now,
    output wire             far,

    output reg              release_valid,
    output reg  [5:0]       release_slot
);

    localparam [DEPTH-1:0] FIRST = 1;

    reg [WIDTH-1:0] entry_op [0:DEPTH-1];
    reg [3:0] entry_mask [0:DEPTH-1];
    reg [DEPTH-1:0] valid_q;
    reg [DEPTH-1:0] waiting_q;
    reg [DEPTH-1:0] pending_q;

    reg [DEPTH-1:0] live;
    reg [DEPTH-1:0] confirmed;
    reg [DEPTH-1:0] squashed;
    reg [INDEX-1:0] enter_index;
    reg [INDEX-1:0] release_index;
    reg release_found;
    reg [INDEX:0] free_count;

    wire [DEPTH-1:0] enter_hit = {DEPTH{enter}} & (FIRST << enter_index);
    wire [DEPTH-1:0] update_hit = {DEPTH{update}} & (FIRST << update_index);
    wire [DEPTH-1:0] replay_hit = {DEPTH{replay_take}} & (FIRST << replay_index);
    wire [DEPTH-1:0] release_hit = {DEPTH{release_found}} & (FIRST << release_index);

    integer entry;

    function age_before;
        input [7:0] first_age;
        input [7:0] second_age;
        reg [7:0] age_difference;
        begin
            age_difference = first_age - second_age;
            age_before = age_difference[7];
        end
    endfunction

    // Classify entries
    // A pending entry is a replay whose fresh mask is still being read, so it
    // can neither leave nor be squashed until that mask is written.
    always @* begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            live[entry] = valid_q[entry] & ~waiting_q[entry] & ~pending_q[entry];
            confirmed[entry] = live[entry] & ~|entry_mask[entry];
            squashed[entry] = live[entry] & |(entry_mask[entry] & miss_bins);
        end
    end

    // Pick a free entry and a confirmed entry
    always @* begin
        enter_index = {INDEX{1'b0}};
        release_index = {INDEX{1'b0}};
        release_found = 1'b0;
        free_count = {(INDEX+1){1'b0}};
        for (entry = DEPTH - 1; entry >= 0; entry = entry - 1) begin
            if (~valid_q[entry]) begin
                enter_index = entry[INDEX-1:0];
            end
            if (confirmed[entry]) begin
                release_index = entry[INDEX-1:0];
                release_found = 1'b1;
            end
        end
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            free_count = free_count + {{INDEX{1'b0}}, ~valid_q[entry]};
        end
    end

    assign room_one = free_count != {(INDEX+1){1'b0}};
    assign room_two = free_count > {{(INDEX-1){1'b0}}, 2'd1};
    assign empty = ~|valid_q;

    // Update entry state
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= {DEPTH{1'b0}};
            waiting_q <= {DEPTH{1'b0}};
            pending_q <= {DEPTH{1'b0}};
        end else begin
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                if (enter_hit[entry]) begin
                    valid_q[entry] <= 1'b1;
                    waiting_q[entry] <= result_squash;
                    pending_q[entry] <= 1'b0;
                end else if (update_hit[entry]) begin
                    waiting_q[entry] <= result_squash;
                    pending_q[entry] <= 1'b0;
                end else if (replay_hit[entry]) begin
                    valid_q[entry] <= replay_spec;
                    waiting_q[entry] <= 1'b0;
                    pending_q[entry] <= replay_spec;
                end else if (release_hit[entry]) begin
                    valid_q[entry] <= 1'b0;
                end else if (squashed[entry]) begin
                    waiting_q[entry] <= 1'b1;
                end
            end
        end
    end

    // Write ops and masks
    always @(posedge clk) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (enter_hit[entry]) begin
                entry_op[entry] <= enter_op;
                entry_mask[entry] <= result_mask;
            end else if (update_hit[entry]) begin
                entry_mask[entry] <= result_mask;
            end else begin
                entry_mask[entry] <= entry_mask[entry] & ~dead_bins;
            end
        end
    end

    // Report a release
    always @(posedge clk) begin
        if (rst) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= release_found;
        end
        release_slot <= entry_op[release_index][SLOT +: 6];
    end

    // Find entries far behind the next age
    reg [DEPTH-1:0] entry_far;
    reg [7:0] behind;

    always @* begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            behind = age_now - entry_op[entry][AGE +: 8];
            entry_far[entry] = valid_q[entry] & (behind >= FAR_BEHIND);
        end
    end

    assign far = |entry_far;

    // Keep the age order of entries
    // Bit [i][j] of the triangle is set when entry i is older than entry j.
    // It is worked out once, by a modulo-256 compare of ages when the younger
    // of the two enters, so the replay pick needs no compare of its own.
    reg [DEPTH-1:0] older_q [0:DEPTH-1];
    reg [DEPTH-1:0] enter_older;
    integer other;

    always @* begin
        for (other = 0; other < DEPTH; other = other + 1) begin
            enter_older[other] = age_before(enter_op[AGE +: 8], entry_op[other][AGE +: 8]);
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            for (other = entry + 1; other < DEPTH; other = other + 1) begin
                if (enter_hit[entry]) begin
                    older_q[entry][other] <= enter_older[other];
                end else if (enter_hit[other]) begin
                    older_q[entry][other] <= ~enter_older[entry];
                end
            end
        end
    end

    // Find the oldest waiting entry
    // An entry that was offered as replay head and found not ready is skipped
    // until every waiting entry has been offered once, so that an entry whose
    // fill is late does not hold back the entries behind it.
    reg [DEPTH-1:0] skip_q;
    reg [DEPTH-1:0] oldest;
    reg [DEPTH-1:0] pick;
    reg [INDEX-1:0] pick_index;
    reg [WIDTH-1:0] pick_op;

    wire [DEPTH-1:0] waiting = valid_q & waiting_q;
    wire [DEPTH-1:0] candidate = waiting & ~skip_q;

    always @* begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            oldest[entry] = candidate[entry];
            for (other = 0; other < DEPTH; other = other + 1) begin
                if (other > entry) begin
                    oldest[entry] = oldest[entry] & (~candidate[other] | older_q[entry][other]);
                end else if (other < entry) begin
                    oldest[entry] = oldest[entry] & (~candidate[other] | ~older_q[other][entry]);
                end
            end
        end
    end

    // Read the pick
    always @* begin
        pick = oldest;
        pick_index = {INDEX{1'b0}};
        pick_op = {WIDTH{1'b0}};
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (pick[entry]) begin
                pick_index = entry[INDEX-1:0];
            end
            pick_op = pick_op | ({WIDTH{pick[entry]}} & entry_op[entry]);
        end
    end

    // Mark skipped entries
    wire [DEPTH-1:0] offered = {DEPTH{replay_valid}} & (FIRST << replay_index);

    always @(posedge clk) begin
        if (rst) begin
            skip_q <= {DEPTH{1'b0}};
        end else if (|candidate) begin
            skip_q <= (skip_q | (offered & {DEPTH{~replay_ready}})) & waiting;
        end else begin
            skip_q <= {DEPTH{1'b0}};
        end
    end

    // Load the replay head
    // A head taken this cycle is not offered again until its entry has
    // changed state, which costs one cycle between replays.
    always @(posedge clk) begin
        if (rst) begin
            replay_valid <= 1'b0;
        end else begin
            replay_valid <= |candidate & ~replay_take;
        end
        replay_index <= pick_index;
        replay_op <= pick_op;
    end

endmodule
