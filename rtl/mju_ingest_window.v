// ============================================================================
// mju_ingest_window.v - window controller, pass issue and eviction
// ============================================================================

module mju_ingest_window #(
    parameter LANES = 4
) (
    input                 clk,
    input                 rst_n,
    input                 reset_n,

    input  [2:0]          outer_valid,
    input  [3*259-1:0]    outer_entry,
    output                outer_pop,
    input  [1:0]          inner_valid,
    input  [2*130-1:0]    inner_entry,
    output                inner_pop,

    output                key_write,
    output reg [31:0]     key_write_select,
    output [31:0]         key_read_select,
    input  [63:0]         key_read,

    input                 lane_ok,
    input                 pass_ok,
    output                take_lane,
    output                take_pass,

    output reg [4:0]      tail_idx,
    input                 tail_bank_full,

    input                 dead_valid,
    input  [13:0]         dead_total,
    input                 ret_valid,

    output reg            bcast_valid,
    output reg [15:0]     bcast_seq,
    output reg [63:0]     bcast_lower,
    output reg [63:0]     bcast_upper,
    output reg            bcast_mode,
    output reg            bcast_count,
    output reg [7:0]      bcast_row,
    output reg [4:0]      bcast_idx,
    output reg [4:0]      bcast_live,
    output reg [8:0]      bcast_step,
    output reg            bcast_first,
    output reg            bcast_last,

    output reg            ins_valid,
    output reg [4:0]      ins_idx,
    output reg [7:0]      ins_row,
    output reg [63:0]     ins_key,
    output reg [63:0]     ins_payload,

    output reg            orec_valid,
    output reg [15:0]     orec_seq,
    output reg [63:0]     orec_key,
    output reg [63:0]     orec_payload,
    output reg            orec_last,
    output reg            orec_mode,
    output reg            orec_present,

    output reg [31:0]     overflows,
    output reg            overflow_flag
);

    localparam BANKS = 4 * LANES;
    localparam CAP   = 256 * BANKS;
    localparam LW    = $clog2(CAP) + 1;
    localparam OW    = $clog2(CAP) + 2;

    localparam [LW-1:0] LIVE_BANKS = BANKS;
    localparam [LW-1:0] LIVE_CAP   = CAP;
    localparam [OW-1:0] ORD_BANKS  = BANKS;
    localparam [OW-1:0] ORD_CAP    = CAP;
    localparam [4:0]    IDX_LAST   = BANKS - 1;

    // ------------------------------------------------------------------------
    // Queue heads
    // ------------------------------------------------------------------------

    wire [258:0] outer0 = outer_entry[0 +: 259];
    wire [258:0] outer1 = outer_entry[259 +: 259];
    wire [258:0] outer2 = outer_entry[518 +: 259];
    wire [129:0] inner0 = inner_entry[0 +: 130];
    wire [129:0] inner1 = inner_entry[130 +: 130];

    wire [63:0] a_key     = outer0[63:0];
    wire [63:0] a_payload = outer0[127:64];
    wire [63:0] a_lower   = outer0[191:128];
    wire [63:0] a_upper   = outer0[255:192];
    wire        a_asof    = outer0[256];
    wire        a_last    = outer0[257];
    wire        a_present = outer0[258];

    wire        b_present = outer1[258];

    wire [63:0] i_key     = inner0[63:0];
    wire [63:0] i_payload = inner0[127:64];
    wire        i_last    = inner0[128];
    wire        i_present = inner0[129];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [7:0]    head_row;
    reg [4:0]    head_idx;
    reg [OW-1:0] head_ord;
    reg [7:0]    tail_row;
    reg [OW-1:0] tail_ord;
    reg [LW-1:0] live;

    reg          outer_done;
    reg          inner_done;

    reg          compare_a_valid;
    reg          compare_a_upper;
    reg          compare_a_lower;
    reg          compare_b_valid;
    reg          compare_b_upper;

    reg          pass_active;
    reg          pass_count;
    reg [7:0]    step_row;
    reg [4:0]    step_idx;
    reg [OW-1:0] step_ord;
    reg [8:0]    step_number;
    reg [LW-1:0] step_remaining;

    reg [15:0]   seq;
    reg [7:0]    outstanding;
    reg          orec_ok;

    reg [OW-1:0] target;
    reg          lag_any;
    reg          lag_big;
    reg          head_moved;
    reg          target_moved;

    reg [31:0]   head_select;
    reg [63:0]   oldest_key;
    reg          oldest_valid;

    reg          count_issued;
    reg [1:0]    count_outstanding;

    reg [4:0]    base_count;
    wire         base_room = base_count < 5'd15;

    // ------------------------------------------------------------------------
    // Window flags
    // ------------------------------------------------------------------------

    // Live count flags, registered from the next live count
    reg full;
    reg over_b;
    reg short_window;
    reg live_zero;
    reg live_one;

    // Insertions wait while a step still to be issued reads the slot that
    // the tail would overwrite. The flag is taken a cycle early with one
    // position of margin, because the span grows by at most one a cycle and
    // a new pass starts well inside it.
    reg inflight_near;

    wire [OW-1:0] pending_span   = tail_ord - step_ord;
    wire          inflight_block = pass_active & inflight_near;

    wire slot_free = ~tail_bank_full & ~inflight_block;

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    wire a_ok     = outer_valid[0] & ~outer_done;
    wire a_record = a_ok & a_present;
    wire a_marker = a_ok & ~a_present;
    wire i_ok     = inner_valid[0] & ~inner_done;
    wire i_record = i_ok & i_present;
    wire i_marker = i_ok & ~i_present;

    wire a_compared   = i_record & compare_a_valid;
    wire inner_passed = inner_done | (a_compared & ~compare_a_upper);

    wire issue = a_record & inner_passed & ~pass_active & orec_ok & pass_ok
               & (a_asof | lane_ok) & base_room;

    wire marker_send = a_marker & orec_ok;

    wire need_a   = a_record & a_compared & compare_a_upper & ~compare_a_lower;
    wire need_b   = issue & ~a_last & b_present & i_record & compare_b_valid & compare_b_upper;
    wire discard  = i_record & ((a_record & a_compared & compare_a_upper & compare_a_lower) | outer_done);

    wire count_issue = need_a & ~a_asof & full & ~count_issued & ~lag_any & ~pass_active
                     & base_room;

    wire continue_step = pass_active & (pass_count | lane_ok);

    // ------------------------------------------------------------------------
    // Eviction
    // ------------------------------------------------------------------------

    // A dead count step is taken only when the head stood still in the last
    // cycle, because the lag flags were computed from that head.
    wire dead_step = lag_any & ~head_moved;
    wire dead_big  = dead_step & lag_big;

    // A band window is forced only when the count-only pass of A has
    // returned and the flags, fresh in both inputs, show nothing to free
    wire count_settled = count_issued & (count_outstanding == 2'd0);
    wire forced_band   = ~a_asof & count_settled & ~lag_any & ~head_moved & ~target_moved;
    wire forced        = need_a & full & slot_free & ~dead_step & (a_asof | forced_band);

    wire key_evict = short_window & oldest_valid & a_record & (oldest_key < a_lower);

    wire asof_far  = a_asof & over_b;
    wire asof_move = issue & asof_far;

    wire join_clear = outer_done & inner_done;

    // ------------------------------------------------------------------------
    // Insertion
    // ------------------------------------------------------------------------

    wire room_a = ~full | dead_step | forced;
    wire insert = slot_free & ((need_a & room_a) | (need_b & ~full));

    assign inner_pop = insert | discard | i_marker;
    assign outer_pop = issue | marker_send;

    assign take_lane = (issue & ~a_asof) | (continue_step & ~pass_count);
    assign take_pass = issue;

    assign key_write = insert;

    // ------------------------------------------------------------------------
    // Head, tail and live count
    // ------------------------------------------------------------------------

    wire       head_wrap      = head_idx == IDX_LAST;
    wire [7:0] head_next_row  = head_wrap ? head_row + 8'd1 : head_row;
    wire [4:0] head_next_idx  = head_wrap ? 5'd0 : head_idx + 5'd1;
    wire       tail_wrap      = tail_idx == IDX_LAST;

    wire advance_one = dead_step | forced | key_evict;
    wire head_change = join_clear | asof_move | advance_one;

    // Every candidate is ready before the late selects arrive
    wire [LW-1:0] live_plus   = live + 1'b1;
    wire [LW-1:0] live_minus  = live - 1'b1;
    wire [LW-1:0] live_less_b = live - LIVE_BANKS;
    wire [LW-1:0] live_less_c = live - LIVE_BANKS + 1'b1;

    reg [LW-1:0] live_next;

    always @* begin
        if (join_clear)
            live_next = {LW{1'b0}};
        else if (asof_move)
            live_next = insert ? LIVE_BANKS + 1'b1 : LIVE_BANKS;
        else if (dead_big)
            live_next = insert ? live_less_c : live_less_b;
        else if (advance_one)
            live_next = insert ? live : live_minus;
        else
            live_next = insert ? live_plus : live;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            head_row   <= 8'd0;
            head_idx   <= 5'd0;
            head_ord   <= {OW{1'b0}};
            tail_row   <= 8'd0;
            tail_idx   <= 5'd0;
            tail_ord   <= {OW{1'b0}};
            live       <= {LW{1'b0}};
            full         <= 1'b0;
            over_b       <= 1'b0;
            short_window <= 1'b0;
            live_zero    <= 1'b1;
            live_one     <= 1'b0;
            head_moved <= 1'b0;
        end else begin
            if (join_clear) begin
                head_row <= tail_row;
                head_idx <= tail_idx;
                head_ord <= tail_ord;
            end else if (asof_move) begin
                head_row <= tail_row - 8'd1;
                head_idx <= tail_idx;
                head_ord <= tail_ord - ORD_BANKS;
            end else if (dead_big) begin
                head_row <= head_row + 8'd1;
                head_ord <= head_ord + ORD_BANKS;
            end else if (advance_one) begin
                head_row <= head_next_row;
                head_idx <= head_next_idx;
                head_ord <= head_ord + 1'b1;
            end

            if (insert) begin
                tail_row <= tail_wrap ? tail_row + 8'd1 : tail_row;
                tail_idx <= tail_wrap ? 5'd0 : tail_idx + 5'd1;
                tail_ord <= tail_ord + 1'b1;
            end

            live       <= live_next;
            full         <= live_next == LIVE_CAP;
            over_b       <= live_next > LIVE_BANKS;
            short_window <= (live_next != {LW{1'b0}}) & (live_next <= 32);
            live_zero    <= live_next == {LW{1'b0}};
            live_one     <= live_next == {{(LW-1){1'b0}}, 1'b1};
            head_moved <= head_change;
        end
    end

    // ------------------------------------------------------------------------
    // Oldest live key
    // ------------------------------------------------------------------------

    // The key of the head position is held in a register, and the store is
    // read a cycle ahead at head + 1, so the eviction loop runs from the
    // compare alone. After a jump of the head the copy is reloaded from the
    // store at the new head before it takes part again.
    wire [63:0] head_select_twice    = {head_select, head_select} >> (32 - BANKS % 32);
    wire [63:0] tail_select_twice    = {key_write_select, key_write_select} >> (BANKS % 32);
    wire [31:0] head_select_next_one = {head_select[30:0], head_select[31]};
    wire [31:0] head_select_plus_b   = head_select_twice[31:0];
    wire [31:0] tail_select_less_b   = tail_select_twice[31:0];
    wire        head_jump            = join_clear | asof_move | dead_big;

    assign key_read_select = oldest_valid ? head_select_next_one : head_select;

    wire write_head = insert & live_zero;
    wire write_next = insert & live_one;

    always @(posedge clk) begin
        if (!reset_n) begin
            head_select      <= 32'd1;
            key_write_select <= 32'd1;
            oldest_valid     <= 1'b0;
        end else begin
            if (join_clear)
                head_select <= key_write_select;
            else if (asof_move)
                head_select <= tail_select_less_b;
            else if (dead_big)
                head_select <= head_select_plus_b;
            else if (advance_one)
                head_select <= head_select_next_one;

            if (insert)
                key_write_select <= {key_write_select[30:0], key_write_select[31]};

            oldest_valid <= ~head_jump & (oldest_valid | ~advance_one);
        end
    end

    always @(posedge clk) begin
        if (advance_one)
            oldest_key <= write_next ? i_key : key_read;
        else if (write_head)
            oldest_key <= i_key;
        else if (!oldest_valid)
            oldest_key <= key_read;
    end

    // ------------------------------------------------------------------------
    // Join progress
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            outer_done <= 1'b0;
            inner_done <= 1'b0;
        end else if (join_clear) begin
            outer_done <= 1'b0;
            inner_done <= 1'b0;
        end else begin
            if (outer_pop & a_last)
                outer_done <= 1'b1;
            if (inner_pop & i_last)
                inner_done <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Key comparisons for the next cycle
    // ------------------------------------------------------------------------

    wire [63:0] inner1_key  = inner1[63:0];
    wire [63:0] b_lower     = outer1[191:128];
    wire [63:0] b_upper     = outer1[255:192];
    wire [63:0] c_upper     = outer2[255:192];

    wire upper_00 = i_key <= a_upper;
    wire upper_01 = i_key <= b_upper;
    wire upper_02 = i_key <= c_upper;
    wire upper_10 = inner1_key <= a_upper;
    wire upper_11 = inner1_key <= b_upper;
    wire upper_12 = inner1_key <= c_upper;
    wire lower_00 = i_key < a_lower;
    wire lower_01 = i_key < b_lower;
    wire lower_10 = inner1_key < a_lower;
    wire lower_11 = inner1_key < b_lower;

    wire inner_next_valid = inner_pop ? inner_valid[1] : inner_valid[0];

    always @(posedge clk) begin
        if (!reset_n) begin
            compare_a_valid <= 1'b0;
            compare_b_valid <= 1'b0;
        end else begin
            compare_a_valid <= inner_next_valid & (outer_pop ? outer_valid[1] : outer_valid[0]);
            compare_b_valid <= inner_next_valid & (outer_pop ? outer_valid[2] : outer_valid[1]);
        end
    end

    always @(posedge clk) begin
        if (inner_pop) begin
            compare_a_upper <= outer_pop ? upper_11 : upper_10;
            compare_a_lower <= outer_pop ? lower_11 : lower_10;
            compare_b_upper <= outer_pop ? upper_12 : upper_11;
        end else begin
            compare_a_upper <= outer_pop ? upper_01 : upper_00;
            compare_a_lower <= outer_pop ? lower_01 : lower_00;
            compare_b_upper <= outer_pop ? upper_02 : upper_01;
        end
    end

    // ------------------------------------------------------------------------
    // Pass steps
    // ------------------------------------------------------------------------

    wire new_pass = issue | count_issue;

    wire [7:0]    base_row   = asof_far ? tail_row - 8'd1 : head_row;
    wire [4:0]    base_idx   = asof_far ? tail_idx : head_idx;
    wire [OW-1:0] base_ord   = asof_far ? tail_ord - ORD_BANKS : head_ord;
    wire [LW-1:0] base_total = asof_far ? LIVE_BANKS : live;

    wire          base_more  = base_total > LIVE_BANKS;
    wire          step_more  = step_remaining > LIVE_BANKS;
    wire [4:0]    base_live  = base_more ? BANKS[4:0] : base_total[4:0];
    wire [4:0]    step_live  = step_more ? BANKS[4:0] : step_remaining[4:0];

    always @(posedge clk) begin
        if (!reset_n)
            inflight_near <= 1'b0;
        else
            inflight_near <= ~new_pass & (pending_span >= ORD_CAP - 1'b1);
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pass_active <= 1'b0;
        end else if (new_pass) begin
            pass_active <= base_more;
        end else if (continue_step) begin
            pass_active <= step_more;
        end
    end

    always @(posedge clk) begin
        if (new_pass) begin
            pass_count     <= count_issue;
            step_row       <= base_row + 8'd1;
            step_idx       <= base_idx;
            step_ord       <= base_ord + ORD_BANKS;
            step_number    <= 9'd1;
            step_remaining <= base_total - LIVE_BANKS;
        end else if (continue_step) begin
            step_row       <= step_row + 8'd1;
            step_ord       <= step_ord + ORD_BANKS;
            step_number    <= step_number + 9'd1;
            step_remaining <= step_remaining - LIVE_BANKS;
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast, insertion and outer entry outputs
    // ------------------------------------------------------------------------

    wire port_reset = !rst_n || !reset_n;

    always @(posedge clk) begin
        if (port_reset) begin
            bcast_valid <= 1'b0;
            ins_valid   <= 1'b0;
            orec_valid  <= 1'b0;
        end else begin
            bcast_valid <= new_pass | continue_step;
            ins_valid   <= insert;
            orec_valid  <= outer_pop;
        end
    end

    always @(posedge clk) begin
        if (new_pass) begin
            bcast_seq    <= seq;
            bcast_lower  <= a_lower;
            bcast_upper  <= a_upper;
            bcast_mode   <= a_asof;
            bcast_count  <= count_issue;
            bcast_row    <= base_row;
            bcast_idx    <= base_idx;
            bcast_live   <= base_live;
            bcast_step   <= 9'd0;
            bcast_first  <= 1'b1;
            bcast_last   <= ~base_more;
        end else if (continue_step) begin
            bcast_row    <= step_row;
            bcast_idx    <= step_idx;
            bcast_live   <= step_live;
            bcast_step   <= step_number;
            bcast_first  <= 1'b0;
            bcast_last   <= ~step_more;
        end
    end

    always @(posedge clk) begin
        if (insert) begin
            ins_idx     <= tail_idx;
            ins_row     <= tail_row;
            ins_key     <= i_key;
            ins_payload <= i_payload;
        end
    end

    always @(posedge clk) begin
        if (outer_pop) begin
            orec_seq     <= seq;
            orec_key     <= a_key;
            orec_payload <= a_payload;
            orec_last    <= a_last;
            orec_mode    <= a_asof;
            orec_present <= a_present;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence numbers and outer entries in flight
    // ------------------------------------------------------------------------

    wire [7:0] outstanding_left = outstanding - {7'd0, ret_valid};

    always @(posedge clk) begin
        if (!reset_n) begin
            seq         <= 16'd0;
            outstanding <= 8'd0;
            orec_ok     <= 1'b1;
        end else begin
            seq         <= seq + {15'd0, outer_pop};
            outstanding <= outstanding_left + {7'd0, outer_pop};
            orec_ok     <= outer_pop ? (outstanding_left < 8'd127) : (outstanding_left < 8'd128);
        end
    end

    // ------------------------------------------------------------------------
    // Pass bases for the dead counts
    // ------------------------------------------------------------------------

    reg [OW:0] base_fifo [0:15];
    reg [3:0]  base_write;
    reg [3:0]  base_read;

    wire [OW:0] base_head = base_fifo[base_read];

    always @(posedge clk)
        if (new_pass)
            base_fifo[base_write] <= {count_issue, base_ord};

    always @(posedge clk) begin
        if (!reset_n) begin
            base_write <= 4'd0;
            base_read  <= 4'd0;
            base_count <= 5'd0;
        end else begin
            base_write <= base_write + {3'd0, new_pass};
            base_read  <= base_read + {3'd0, dead_valid};
            base_count <= base_count + {4'd0, new_pass} - {4'd0, dead_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Dead count target
    // ------------------------------------------------------------------------

    reg          candidate_valid;
    reg          candidate_count;
    reg [OW-1:0] candidate;

    always @(posedge clk) begin
        if (!reset_n)
            candidate_valid <= 1'b0;
        else
            candidate_valid <= dead_valid;
    end

    always @(posedge clk) begin
        if (dead_valid) begin
            candidate       <= base_head[OW-1:0] + dead_total[OW-1:0];
            candidate_count <= base_head[OW];
        end
    end

    // The target is pulled up to the head whenever it falls behind, so the
    // signed distances below never wrap.
    wire [OW-1:0] candidate_gain = candidate - target;
    wire [OW-1:0] lag            = target - head_ord;
    wire          candidate_later = candidate_valid & ~candidate_gain[OW-1] & (candidate_gain != {OW{1'b0}});
    wire          lag_negative    = lag[OW-1];
    wire          lag_positive    = ~lag[OW-1] & (lag != {OW{1'b0}});

    always @(posedge clk) begin
        if (!reset_n) begin
            target       <= {OW{1'b0}};
            lag_any      <= 1'b0;
            lag_big      <= 1'b0;
            target_moved <= 1'b0;
        end else begin
            if (candidate_later)
                target <= candidate;
            else if (lag_negative)
                target <= head_ord;
            lag_any      <= lag_positive;
            lag_big      <= ~lag[OW-1] & (lag >= ORD_BANKS);
            target_moved <= candidate_later | lag_negative;
        end
    end

    // ------------------------------------------------------------------------
    // Count-only pass and overflow
    // ------------------------------------------------------------------------

    wire count_returned = candidate_valid & candidate_count;
    wire overflow       = forced & ~a_asof;

    always @(posedge clk) begin
        if (!reset_n) begin
            count_issued      <= 1'b0;
            count_outstanding <= 2'd0;
        end else begin
            if (count_issue)
                count_issued <= 1'b1;
            else if (issue | join_clear)
                count_issued <= 1'b0;
            count_outstanding <= count_outstanding + {1'b0, count_issue} - {1'b0, count_returned};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            overflows     <= 32'd0;
            overflow_flag <= 1'b0;
        end else if (overflow) begin
            if (overflows != 32'hffff_ffff)
                overflows <= overflows + 32'd1;
            overflow_flag <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(insert & full & ~advance_one & ~asof_move));
            assert (!(dead_valid & (base_count == 5'd0)));
            assert (!(new_pass & ~dead_valid & (base_count == 5'd16)));
            assert (!(issue & count_issue));
        end
    end

endmodule
