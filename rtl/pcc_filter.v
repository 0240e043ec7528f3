// Echo filter, tap bank and subtractor

module pcc_filter (
    input             clk,
    input             rst_n,
    input             sample_valid,
    input      [11:0] sample_i,
    input      [11:0] sample_q,
    output            sample_consume,
    input             sample_taken,
    input             sample_fits,
    input      [10:0] sample_count,
    input             sample_mature,
    input      [31:0] written_count,
    output            pass_read_enable,
    output     [35:0] pass_read_address,
    output     [1:0]  pass_read_rotate,
    output     [3:0]  pass_read_zero,
    input      [79:0] lane_data,
    output reg        resid_valid,
    output reg [15:0] resid_i,
    output reg [15:0] resid_q,
    output reg [10:0] resid_index,
    output     [10:0] subtract_index,
    output reg        underrun_event,
    input             setting_valid,
    input             setting_is_delay,
    input      [4:0]  setting_tap,
    input      [31:0] setting_data,
    output            setting_ready,
    output            delay_apply,
    output reg [9:0]  fine_delay,
    input      [4:0]  tap_read_index,
    output     [31:0] tap_read_data,
    input      [4:0]  centroid_tap_index,
    output     [31:0] centroid_tap_data,
    input             centroid_busy,
    input             commit_pending,
    input             commit_ready,
    input      [10:0] commit_boundary,
    input      [2:0]  commit_quad,
    input      [67:0] commit_delta_i,
    input      [67:0] commit_delta_q,
    output            commit_final,
    output            old_echo_window
);

    // Tap bank and updates
    wire [1023:0] tap_bank;
    wire [127:0]  lane_tap;
    wire [127:0]  commit_value;
    wire [127:0]  update_value;
    wire [2:0]    update_quad;
    wire          update_enable;
    wire          tap_write;
    wire          restore;
    reg  [127:0]  shadow;
    reg  [2:0]    shadow_quad;
    reg           merge_commit;
    reg  [31:0]   merge_value;
    wire          commit_kept;
    wire [31:0]   setting_word;
    wire [16:0]   setting_delta_i;
    wire [16:0]   setting_delta_q;
    wire [17:0]   merged_i;
    wire [17:0]   merged_q;

    // Re-centring
    reg  [10:0]   delay_change;
    reg           change_ready;
    reg  [10:0]   delay_far;
    reg           recentre_active;
    reg           recentre_down;
    reg           recentre_clear;
    reg  [1:0]    recentre_offset;
    reg  [4:0]    recentre_read;
    reg  [3:0]    recentre_left;
    reg  [2:0]    recentre_target;
    reg  [127:0]  group_read;
    reg           group_on;
    reg           group_first;
    reg           group_ok;
    reg           shadow_ok;
    reg  [127:0]  rotated;
    reg  [3:0]    rotated_ok;
    wire          setting_apply;
    wire          delay_moves;
    wire          delay_clears;
    wire          recentre_start;
    wire          recentre_write;
    wire          recentre_done;
    wire          group_fetch;
    wire [2:0]    group_select;
    wire [3:0]    from_shadow;
    wire [127:0]  merged;
    wire [3:0]    merged_ok;
    wire [127:0]  shifted;

    // Setting hand-over
    reg           setting_applied;
    reg  [2:0]    apply_late;
    reg  [10:0]   apply_index;
    reg  [4:0]    idle_count;
    reg  [1:0]    ready_late;
    wire          setting_allowed;
    wire          boundary_point;
    wire          boundary_apply;
    wire          caught_up;
    wire [10:0]   taken_margin;
    wire          settled;

    // Pass sequencer
    reg  [31:0]   pass_index;
    reg  [31:0]   subtract_count;
    reg  [1:0]    occupancy;
    reg           written_ok;
    reg  [1:0]    start_hold;
    reg           commit_applied;
    reg           boundary_taken;
    reg           commit_writing;
    reg           commit_owed;
    reg  [2:0]    subtract_wait;
    reg  [10:0]   issue_index;
    reg  [10:0]   done_index;
    reg           skip_wait;

    wire          flush_request;
    wire          flush;
    wire          drained;
    wire          issue_free;
    wire          may_issue;
    wire          room;
    wire          arrived;
    wire          commit_live;
    wire          boundary_now;
    wire          boundary_after;
    wire          start_pass;
    wire          start_commit;
    wire          old_skip;
    wire          abandon;
    wire          abandon_commit;
    wire          old_drop_next;
    wire [10:0]   arrival_gap;
    wire [11:0]   pass_top;
    wire [11:0]   pass_far;
    wire [2:0]    first_step;
    wire [2:0]    issue_first;
    wire          issue_last;
    wire          issue_penult;
    wire [31:0]   written_margin;
    wire [31:0]   written_margin_next;
    wire          top_negative;
    wire          top_small;

    // Pass pipeline, one stage per cycle
    reg           issue_pass;
    reg           issue_commit;
    reg           issue_down;
    reg  [2:0]    issue_step;
    reg           issue_armed;
    reg  [11:0]   issue_top;
    reg           fetch_pass;
    reg           fetch_commit;
    reg           fetch_first;
    reg           fetch_last;
    reg  [2:0]    fetch_step;
    reg           rotate_pass;
    reg           rotate_commit;
    reg           rotate_first;
    reg           rotate_last;
    reg  [2:0]    rotate_step;
    reg           multiply_pass;
    reg           multiply_commit;
    reg           multiply_first;
    reg           multiply_last;
    reg           combine_last;
    reg           accumulate_last;
    reg           tree_valid;
    reg           total_valid;

    // Adder tree and echo queue
    wire [119:0]  lane_sum_i;
    wire [119:0]  lane_sum_q;
    reg  [30:0]   tree_low_i;
    reg  [30:0]   tree_low_q;
    reg  [30:0]   tree_high_i;
    reg  [30:0]   tree_high_q;
    wire [22:0]   total_i;
    wire [22:0]   total_q;
    wire [8:0]    fraction_unused_i;
    wire [8:0]    fraction_unused_q;
    reg  [22:0]   queue_i0;
    reg  [22:0]   queue_q0;
    reg  [22:0]   queue_i1;
    reg  [22:0]   queue_q1;
    wire [1:0]    queue_valid;
    wire [1:0]    queue_old;
    reg           old_open;
    reg           old_answered;
    reg           tail_old;
    reg  [1:0]    tail_keep;
    wire          tail_drop;
    reg  [2:0]    old_age;
    wire          old_close;
    wire          queue_head;
    wire          result_head;
    wire          result_drop;
    wire          done_index_behind;
    wire [10:0]   done_index_gap;
    wire          result_keep;
    wire [1:0]    refresh_keep;
    wire          old_usable;
    wire          head_ready;
    wire          old_consume;
    wire          echo_ready;
    wire          bypass;

    // Subtractor
    wire [22:0]   echo_i;
    wire [22:0]   echo_q;
    wire [23:0]   difference_i;
    wire [23:0]   difference_q;
    wire [15:0]   clipped_i;
    wire [15:0]   clipped_q;

    genvar j;
    genvar q;
    genvar m;

    // Hold the taps in flops
    generate
        for (q = 0; q < 8; q = q + 1) begin : quad
            for (j = 0; j < 4; j = j + 1) begin : tap
                localparam [2:0] QUAD = q;
                localparam [1:0] LANE = j;
                localparam [4:0] INDEX = {QUAD, LANE};

                reg  [31:0] value;
                wire        setting_hit = tap_write & (setting_tap == INDEX);
                wire        update_hit = update_enable & (update_quad == QUAD);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 32'd0;
                    end else if (setting_hit) begin
                        value <= setting_word;
                    end else if (update_hit) begin
                        value <= update_value[32*j +: 32];
                    end
                end

                assign tap_bank[32*INDEX +: 32] = value;
            end
        end
    endgenerate

    assign tap_read_data = tap_bank[32*tap_read_index +: 32];
    assign centroid_tap_data = tap_bank[32*centroid_tap_index +: 32];

    // Lane j multiplies taps j, j + 4, ... j + 28 in turn.
    // Lane 0 starts its sums at 256, the rounding term of the echo.
    generate
        for (j = 0; j < 4; j = j + 1) begin : lane
            wire [255:0] taps;
            wire [17:0]  updated_i;
            wire [17:0]  updated_q;

            for (m = 0; m < 8; m = m + 1) begin : step
                assign taps[32*m +: 32] = tap_bank[128*m + 32*j +: 32];
            end

            pcc_filter_lane #(.BIAS(j == 0 ? 256 : 0)) mac (
                .clk        (clk),
                .rst_n      (rst_n),
                .taps       (taps),
                .tap_select (rotate_step),
                .x_data     (lane_data[20*j +: 20]),
                .step_valid (multiply_pass),
                .step_first (multiply_first),
                .tap_value  (lane_tap[32*j +: 32]),
                .sum_i      (lane_sum_i[30*j +: 30]),
                .sum_q      (lane_sum_q[30*j +: 30])
            );

            // Add the LMS update to the tap read in this step, saturated
            assign updated_i = {{2{lane_tap[32*j+15]}}, lane_tap[32*j +: 16]} + {commit_delta_i[17*j+16], commit_delta_i[17*j +: 17]};
            assign updated_q = {{2{lane_tap[32*j+31]}}, lane_tap[32*j+16 +: 16]} + {commit_delta_q[17*j+16], commit_delta_q[17*j +: 17]};
            assign commit_value[32*j +: 16] = (updated_i[17:15] == 3'b000 || updated_i[17:15] == 3'b111) ? updated_i[15:0] : {updated_i[17], {15{~updated_i[17]}}};
            assign commit_value[32*j+16 +: 16] = (updated_q[17:15] == 3'b000 || updated_q[17:15] == 3'b111) ? updated_q[15:0] : {updated_q[17], {15{~updated_q[17]}}};
        end
    endgenerate

    // Keep the taps that a commit replaces until its boundary sample is
    // taken in. A flush that drops the pass carrying the commit puts them
    // back, and the recomputed pass makes the commit again. While the taps
    // are re-centred no commit is pending, and the shadow holds the group
    // read one cycle before.
    always @(posedge clk) begin
        if (multiply_commit) begin
            shadow <= lane_tap;
            shadow_quad <= commit_quad;
        end else if (group_on) begin
            shadow <= group_read;
        end
    end

    assign update_enable = restore | multiply_commit | recentre_write;
    assign update_quad = recentre_write ? recentre_target : (restore ? shadow_quad : commit_quad);
    assign update_value = recentre_write ? shifted : (restore ? shadow : commit_value);

    // Re-centre the taps after a delay change s = 4a + b. Each new group is
    // made from two neighbouring old groups and written just ahead of the
    // pass that reads it, so passes go on meanwhile.
    // One group a cycle through a read port of its own costs far fewer cells than a one-step barrel shift of all 1,024 tap bits.

    // Register the change and the delay of tap 28 for passes run downward
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_change <= 11'd0;
            change_ready <= 1'b0;
            delay_far <= 11'd28;
        end else begin
            delay_change <= {1'b0, setting_data[9:0]} - {1'b0, fine_delay};
            change_ready <= setting_valid;
            if (delay_apply) begin
                delay_far <= {1'b0, setting_data[9:0]} + 11'd28;
            end
        end
    end

    // Any change of 32 or more clears every tap. A change of -32 needs no
    // flag, because every group it reads lies below group 0.
    assign delay_moves = (delay_change != 11'd0);
    assign delay_clears = (delay_change[10:5] != 6'b000000) & (delay_change[10:5] != 6'b111111);
    assign recentre_start = delay_apply & delay_moves;

    // Start the reads in the cycle after the delay is applied. New group k
    // is then written in the cycle in which a pass started just before the
    // apply reads old group k at the latest, and one cycle before a pass
    // started just after it reads the group.
    assign group_select = recentre_read[2:0];
    assign group_fetch = recentre_active & (recentre_left != 4'd0);

    always @(posedge clk) begin
        group_read <= tap_bank[128*group_select +: 128];
    end

    // Take the groups upward for a positive change and downward for a
    // negative one, so that no group is written before its last read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recentre_active <= 1'b0;
            recentre_down <= 1'b0;
            recentre_clear <= 1'b0;
            recentre_offset <= 2'd0;
            recentre_read <= 5'd0;
            recentre_left <= 4'd0;
            recentre_target <= 3'd0;
            group_on <= 1'b0;
            group_first <= 1'b0;
            group_ok <= 1'b0;
            shadow_ok <= 1'b0;
        end else begin
            if (recentre_start) begin
                recentre_active <= 1'b1;
                recentre_down <= delay_change[10];
                recentre_clear <= delay_clears;
                recentre_offset <= delay_change[1:0];
                recentre_target <= delay_change[10] ? 3'd7 : 3'd0;
                recentre_read <= {2'b00, delay_change[4:2]};
                recentre_left <= 4'd9;
            end else begin
                if (recentre_active & (recentre_left != 4'd0)) begin
                    recentre_read <= recentre_down ? recentre_read - 5'd1 : recentre_read + 5'd1;
                    recentre_left <= recentre_left - 4'd1;
                end
                if (recentre_write) begin
                    recentre_target <= recentre_down ? recentre_target - 3'd1 : recentre_target + 3'd1;
                end
                if (recentre_done) begin
                    recentre_active <= 1'b0;
                end
            end

            // Groups outside 0 to 7 read as zero
            group_on <= group_fetch;
            group_first <= (recentre_left == 4'd9);
            group_ok <= ~recentre_clear & (recentre_read[4:3] == 2'b00);
            if (group_on) begin
                shadow_ok <= group_ok;
            end
        end
    end

    assign recentre_write = group_on & ~group_first;
    assign recentre_done = recentre_write & (recentre_target == (recentre_down ? 3'd0 : 3'd7));

    // Take word p from the lower group when p >= b. The lower group is the
    // earlier read going up and the later one going down.
    assign from_shadow = (4'b1111 << recentre_offset) ^ {4{recentre_down}};

    generate
        for (j = 0; j < 4; j = j + 1) begin : merge
            assign merged[32*j +: 32] = from_shadow[j] ? shadow[32*j +: 32] : group_read[32*j +: 32];
            assign merged_ok[j] = from_shadow[j] ? shadow_ok : group_ok;
        end
    endgenerate

    // Rotate by b, so that new tap j is word j + b of the pair
    always @(*) begin
        case (recentre_offset)
            2'd0: begin
                rotated = merged;
                rotated_ok = merged_ok;
            end
            2'd1: begin
                rotated = {merged[31:0], merged[127:32]};
                rotated_ok = {merged_ok[0], merged_ok[3:1]};
            end
            2'd2: begin
                rotated = {merged[63:0], merged[127:64]};
                rotated_ok = {merged_ok[1:0], merged_ok[3:2]};
            end
            default: begin
                rotated = {merged[95:0], merged[127:96]};
                rotated_ok = {merged_ok[2:0], merged_ok[3]};
            end
        endcase
    end

    generate
        for (j = 0; j < 4; j = j + 1) begin : zero
            assign shifted[32*j +: 32] = rotated[32*j +: 32] & {32{rotated_ok[j]}};
        end
    endgenerate

    // Apply a setting between two passes, so that every pass started
    // before the apply point keeps the old value and every later pass uses
    // the new one. A delay write waits one cycle for its change. No setting
    // is applied while a commit may still be put back, since the restore
    // would undo the setting with it.
    assign setting_allowed = setting_valid & ~setting_applied & ~centroid_busy & ~recentre_active & (change_ready | ~setting_is_delay);
    assign boundary_point = ~start_pass & ~start_commit & ~issue_commit & (~issue_pass | issue_penult | issue_last);
    assign boundary_apply = setting_allowed & ~commit_applied & ~commit_writing & boundary_point;
    assign setting_apply = boundary_apply | (flush & setting_allowed);
    assign delay_apply = setting_apply & setting_is_delay;

    // Write a tap three cycles after the apply point, between the last
    // read of the pass before it and the first read of the pass after it
    assign tap_write = apply_late[2] & ~setting_is_delay;

    // A tap write applied at a flush that keeps a commit of its group takes
    // the commit's delta, as if the commit were made after it. The delta is
    // taken at the flush, since the LMS moves on once the commit is final.
    assign setting_delta_i = commit_delta_i[17*setting_tap[1:0] +: 17];
    assign setting_delta_q = commit_delta_q[17*setting_tap[1:0] +: 17];
    assign merged_i = {{2{setting_data[15]}}, setting_data[15:0]} + {setting_delta_i[16], setting_delta_i};
    assign merged_q = {{2{setting_data[31]}}, setting_data[31:16]} + {setting_delta_q[16], setting_delta_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_commit <= 1'b0;
        end else if (setting_apply) begin
            merge_commit <= flush & commit_kept & ~setting_is_delay & (setting_tap[4:2] == commit_quad);
        end
    end

    always @(posedge clk) begin
        if (setting_apply) begin
            merge_value[15:0] <= (merged_i[17:15] == 3'b000 || merged_i[17:15] == 3'b111) ? merged_i[15:0] : {merged_i[17], {15{~merged_i[17]}}};
            merge_value[31:16] <= (merged_q[17:15] == 3'b000 || merged_q[17:15] == 3'b111) ? merged_q[15:0] : {merged_q[17], {15{~merged_q[17]}}};
        end
    end

    assign setting_word = merge_commit ? merge_value : setting_data;

    // Answer once the write lands and every sample whose pass was started
    // before the apply point has been taken in
    assign taken_margin = sample_count - apply_index;
    assign caught_up = ~taken_margin[10];
    assign settled = (apply_late[1:0] == 2'd0) & ~recentre_active;
    assign setting_ready = setting_applied & settled & caught_up;

    // Recompute the passes computed ahead when the input has been idle for
    // 16 cycles and a setting still waits for them. Their echoes stay in the
    // queue as old echoes for a few cycles, so that a burst which arrives
    // while the write is in flight takes them instead of waiting for passes
    // computed one per 8 cycles.
    assign flush_request = setting_valid & ~(setting_applied & caught_up) & idle_count[4] & ~sample_valid & ~centroid_busy & ~recentre_active & (change_ready | ~setting_is_delay);
    assign drained = ~issue_pass & ~issue_commit & ~fetch_pass & ~fetch_commit & ~rotate_pass & ~rotate_commit & ~multiply_pass & ~multiply_commit;
    assign flush = flush_request & drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setting_applied <= 1'b0;
            apply_late <= 3'd0;
            ready_late <= 2'd0;
            apply_index <= 11'd0;
            idle_count <= 5'd0;
        end else begin
            if (setting_ready) begin
                setting_applied <= 1'b0;
            end else if (setting_apply) begin
                setting_applied <= 1'b1;
            end

            apply_late <= {apply_late[1:0], setting_apply};
            ready_late <= {ready_late[0], setting_ready};

            if (flush) begin
                apply_index <= subtract_count[10:0];
            end else if (setting_apply) begin
                apply_index <= pass_index[10:0];
            end

            if (sample_taken) begin
                idle_count <= 5'd0;
            end else if (~idle_count[4]) begin
                idle_count <= idle_count + 5'd1;
            end
        end
    end

    // The commit is final once its boundary sample has been taken in
    // and its taps are written. A commit made again after a restore can meet
    // its boundary sample while its write is still in the pipeline, and the
    // LMS must not move to the next group before that write. A flush puts
    // back a commit that is not final when it drops the pass that carried
    // it, and the pass computed again makes the commit again. A commit whose
    // carrying pass has been subtracted stays, so the passes computed again
    // start at once. A delay write abandons any other commit, so the old
    // echo of its boundary sample is dropped.
    assign commit_final = commit_applied & boundary_taken & ~commit_writing;
    assign commit_kept = commit_applied & ~commit_final & (commit_boundary == subtract_count[10:0]);
    assign restore = flush & commit_applied & ~commit_final & ~commit_kept;
    assign old_drop_next = restore & setting_is_delay & (commit_boundary == subtract_count[10:0] + 11'd1);
    assign refresh_keep = subtract_count[0] ? {1'b1, ~old_drop_next} : {~old_drop_next, 1'b1};

    // Run the steps from group 7 down after a negative change, so that each
    // pass reads a group only after the re-centring has written it
    assign first_step = {3{recentre_down}};
    assign issue_first = {3{issue_down}};
    assign issue_last = (issue_step == ~issue_first);
    assign issue_penult = (issue_step == {~issue_first[2:1], issue_first[0]});

    // Decide the next pass
    assign issue_free = ~(issue_pass | issue_commit) | (issue_pass & issue_last);
    assign may_issue = issue_free & ~flush_request & (start_hold == 2'd0);
    assign room = (occupancy != 2'd2) | sample_consume;
    assign arrival_gap = sample_count - pass_index[10:0];
    // Count a sample as arrived in the cycle it is taken in. A starved pass
    // then starts one cycle sooner, which keeps the composite queue from
    // overflowing at full rate now that the bank read takes one more cycle.
    // A sample without a pass finds the composite queue with room, since at
    // most two passes run ahead of the subtractor, so the test leaves out the
    // subtraction that frees an entry, a long path at 80 MHz.
    assign arrived = ((arrival_gap != 11'd0) & ~arrival_gap[10]) | (sample_fits & (arrival_gap == 11'd0));
    // A commit put back after the LMS has abandoned its block is still
    // owed, and is made again from the deltas that the LMS keeps
    assign commit_live = (commit_pending & commit_ready) | commit_owed;
    assign boundary_now = (commit_pending | commit_owed) & ~commit_applied & (pass_index[10:0] == commit_boundary);
    assign boundary_after = commit_live & ~commit_applied & ((pass_index[10:0] + 11'd1) == commit_boundary);
    assign start_pass = may_issue & room & (written_ok | arrived) & ~boundary_now & ~old_skip & ~skip_wait;

    // A sample that takes an old echo needs no pass of its own. One not yet
    // started is skipped, and one being issued is abandoned, so the lanes go
    // straight on to the next sample. The pass after a skip waits a cycle for
    // its written check, while a commit-only read may start at once. A
    // carrying pass abandoned before its commit step leaves the commit owed.
    assign old_skip = old_consume & (occupancy == 2'd0);
    assign abandon = old_consume & issue_pass & ~issue_last & (occupancy == 2'd1);
    assign abandon_commit = abandon & issue_armed & (issue_step != commit_quad);
    assign start_commit = may_issue & boundary_now & commit_live;

    assign pass_top = {1'b0, pass_index[10:0]} - {2'b00, fine_delay};
    assign pass_far = {1'b0, pass_index[10:0]} - {1'b0, delay_far};

    // Check the written count against the delay in force for the next
    // pass, which is the written one from the cycle of a delay apply
    assign written_margin = written_count + {22'd0, fine_delay} - pass_index;
    assign written_margin_next = written_count + {22'd0, setting_data[9:0]} - pass_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_index <= 32'd0;
            subtract_count <= 32'd0;
            occupancy <= 2'd0;
            written_ok <= 1'b0;
            start_hold <= 2'd0;
            underrun_event <= 1'b0;
            subtract_wait <= 3'd0;
            issue_index <= 11'd0;
            done_index <= 11'd0;
            skip_wait <= 1'b0;
        end else begin
            if (delay_apply) begin
                written_ok <= ~written_margin_next[31] & (written_margin_next != 32'd0);
            end else begin
                written_ok <= ~written_margin[31] & (written_margin != 32'd0);
            end
            underrun_event <= start_pass & ~written_ok;

            if (sample_consume) begin
                subtract_count <= subtract_count + 32'd1;
            end

            if (flush) begin
                pass_index <= subtract_count;
            end else if (start_pass | old_skip) begin
                pass_index <= pass_index + 32'd1;
            end

            if (flush) begin
                occupancy <= 2'd0;
            end else begin
                occupancy <= occupancy + {1'b0, start_pass | old_skip} - {1'b0, sample_consume};
            end

            skip_wait <= old_skip;

            if (start_pass) begin
                issue_index <= pass_index[10:0];
            end
            if (issue_pass & issue_last) begin
                done_index <= issue_index;
            end

            // Wait one cycle after a flush for the written check, and two
            // after a commit-only read for its tap write
            if (flush) begin
                start_hold <= 2'd1;
            end else if (start_commit) begin
                start_hold <= 2'd2;
            end else if (start_hold != 2'd0) begin
                start_hold <= start_hold - 2'd1;
            end

            // Space the subtractions at least 5 cycles apart, because the
            // resampler reads its residual history for 4 cycles after an
            // output falls due
            if (sample_consume) begin
                subtract_wait <= 3'd4;
            end else if (subtract_wait != 3'd0) begin
                subtract_wait <= subtract_wait - 3'd1;
            end
        end
    end

    // Track the commit in force. A written commit stays when the LMS
    // abandons its block, so its boundary is followed until it is final. A
    // delay write drops a commit that is owed, since the re-centring would
    // move the taps under it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_applied <= 1'b0;
            boundary_taken <= 1'b0;
            commit_writing <= 1'b0;
            commit_owed <= 1'b0;
            fine_delay <= 10'd0;
        end else begin
            if (delay_apply | (start_pass & boundary_after) | start_commit) begin
                commit_owed <= 1'b0;
            end else if (restore | abandon_commit) begin
                commit_owed <= 1'b1;
            end

            if (restore | commit_final | abandon_commit) begin
                commit_applied <= 1'b0;
            end else if ((start_pass & boundary_after) | start_commit) begin
                commit_applied <= 1'b1;
            end

            if ((start_pass & boundary_after) | start_commit) begin
                commit_writing <= 1'b1;
            end else if (multiply_commit | abandon_commit) begin
                commit_writing <= 1'b0;
            end

            if (commit_final | (~commit_pending & ~commit_applied & ~commit_owed)) begin
                boundary_taken <= 1'b0;
            end else if (sample_taken & (sample_count == commit_boundary)) begin
                boundary_taken <= 1'b1;
            end

            if (delay_apply) begin
                fine_delay <= setting_data[9:0];
            end
        end
    end

    // Issue one bank read per lane and step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pass <= 1'b0;
            issue_commit <= 1'b0;
            issue_down <= 1'b0;
            issue_step <= 3'd0;
            issue_armed <= 1'b0;
            issue_top <= 12'd0;
        end else if (start_pass) begin
            issue_pass <= 1'b1;
            issue_commit <= 1'b0;
            issue_down <= recentre_down;
            issue_step <= first_step;
            issue_armed <= boundary_after;
            issue_top <= recentre_down ? pass_far : pass_top;
        end else if (start_commit) begin
            issue_pass <= 1'b0;
            issue_commit <= 1'b1;
            issue_step <= commit_quad;
            issue_armed <= 1'b0;
        end else if (abandon) begin
            issue_pass <= 1'b0;
            issue_armed <= 1'b0;
        end else if (issue_pass & ~issue_last) begin
            issue_step <= issue_down ? issue_step - 3'd1 : issue_step + 3'd1;
            issue_top <= issue_down ? issue_top + 12'd4 : issue_top - 12'd4;
            if (issue_step == commit_quad) begin
                issue_armed <= 1'b0;
            end
        end else begin
            issue_pass <= 1'b0;
            issue_commit <= 1'b0;
        end
    end

    // Read in each bank the newest sample of the step that lies in it.
    // Until 1024 samples are taken, lane j reads zero when the newest index
    // of the step is below j, because that sample has a negative index.
    assign top_negative = issue_top[11];
    assign top_small = (issue_top[10:2] == 9'd0);
    assign pass_read_zero = {4{~sample_mature}} & ({4{top_negative}} | ({4{top_small}} & (4'b1110 << issue_top[1:0])));

    generate
        for (j = 0; j < 4; j = j + 1) begin : bank
            localparam [10:0] BANK = j;

            wire [1:0] bank_unused;

            assign {pass_read_address[9*j +: 9], bank_unused} = issue_top[10:0] - BANK;
        end
    endgenerate

    assign pass_read_enable = issue_pass;
    assign pass_read_rotate = issue_top[1:0];

    // Follow each step through fetch, rotation and multiply
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pass <= 1'b0;
            fetch_commit <= 1'b0;
            fetch_first <= 1'b0;
            fetch_last <= 1'b0;
            fetch_step <= 3'd0;
            rotate_pass <= 1'b0;
            rotate_commit <= 1'b0;
            rotate_first <= 1'b0;
            rotate_last <= 1'b0;
            rotate_step <= 3'd0;
            multiply_pass <= 1'b0;
            multiply_commit <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
        end else begin
            fetch_pass <= issue_pass;
            fetch_commit <= issue_commit | (issue_pass & issue_armed & (issue_step == commit_quad));
            fetch_first <= issue_pass & (issue_step == issue_first);
            fetch_last <= issue_pass & issue_last;
            fetch_step <= issue_step;
            rotate_pass <= fetch_pass;
            rotate_commit <= fetch_commit;
            rotate_first <= fetch_first;
            rotate_last <= fetch_last;
            rotate_step <= fetch_step;
            multiply_pass <= rotate_pass;
            multiply_commit <= rotate_commit;
            multiply_first <= rotate_first;
            multiply_last <= rotate_last;
        end
    end

    // Carry the end of each pass to the tree
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_last <= 1'b0;
            accumulate_last <= 1'b0;
            tree_valid <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            combine_last <= multiply_pass & multiply_last;
            accumulate_last <= combine_last;
            tree_valid <= accumulate_last;
            total_valid <= tree_valid;
        end
    end

    // Add the lane sums, first level
    always @(posedge clk) begin
        if (tree_valid) begin
            tree_low_i <= {lane_sum_i[29], lane_sum_i[29:0]} + {lane_sum_i[59], lane_sum_i[59:30]};
            tree_low_q <= {lane_sum_q[29], lane_sum_q[29:0]} + {lane_sum_q[59], lane_sum_q[59:30]};
            tree_high_i <= {lane_sum_i[89], lane_sum_i[89:60]} + {lane_sum_i[119], lane_sum_i[119:90]};
            tree_high_q <= {lane_sum_q[89], lane_sum_q[89:60]} + {lane_sum_q[119], lane_sum_q[119:90]};
        end
    end

    // Add the second level into the echo queue, keeping (acc + 256) >>> 9
    assign {total_i, fraction_unused_i} = {tree_low_i[30], tree_low_i} + {tree_high_i[30], tree_high_i};
    assign {total_q, fraction_unused_q} = {tree_low_q[30], tree_low_q} + {tree_high_q[30], tree_high_q};

    // Keep the echo of sample n in entry n mod 2. A result whose sample has
    // taken an old echo is dropped.
    assign queue_head = subtract_count[0];
    assign result_head = (done_index == subtract_count[10:0]);
    assign done_index_gap = done_index - subtract_count[10:0];
    assign done_index_behind = done_index_gap[10];
    assign result_drop = done_index_behind | tail_drop | (result_head & old_consume & ~bypass);
    assign result_keep = total_valid & ~result_drop;

    // Hand an echo that meets an empty entry straight to the subtractor.
    // A starved pass then costs one cycle less, which keeps the last sample
    // of a starved burst within 32 cycles.
    assign bypass = total_valid & ~flush & ~done_index_behind & ~tail_drop & result_head & ~queue_valid[queue_head] & (~tail_old | old_usable);

    // Hold back an old echo of the boundary sample until its commit is made
    // again, so that the LMS group is never skipped
    assign old_usable = old_open & ~(boundary_now & (occupancy == 2'd0));
    assign head_ready = queue_valid[queue_head] & (~queue_old[queue_head] | old_usable);
    assign echo_ready = head_ready | bypass;
    assign old_consume = sample_consume & (bypass ? tail_old : queue_old[queue_head]);
    assign old_echo_window = old_open;

    always @(posedge clk) begin
        if (result_keep & ~done_index[0]) begin
            queue_i0 <= total_i;
            queue_q0 <= total_q;
        end
        if (result_keep & done_index[0]) begin
            queue_i1 <= total_i;
            queue_q1 <= total_q;
        end
    end

    // A pass still in the adder tree at a flush was computed ahead with the
    // old settings, so its echo lands as an old one
    assign tail_drop = tail_old & ~tail_keep[done_index[0]];

    // Mark the echoes computed ahead as old at a flush, and drop those left
    // five cycles after it or two after the answer, whichever is later. A
    // burst that starts later finds two passes computed with the new value.
    // The B response leaves at least four cycles after the answer, so no
    // sample that arrives after it takes an old echo.
    assign old_close = old_open & (old_answered | ready_late[1]) & (old_age == 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_open <= 1'b0;
            old_answered <= 1'b0;
            old_age <= 3'd0;
            tail_old <= 1'b0;
            tail_keep <= 2'b11;
        end else if (flush) begin
            old_open <= 1'b1;
            old_answered <= 1'b0;
            old_age <= 3'd0;
            tail_old <= combine_last | accumulate_last | tree_valid;
            tail_keep <= refresh_keep;
        end else begin
            if (total_valid) begin
                tail_old <= 1'b0;
            end
            if (old_close) begin
                old_open <= 1'b0;
            end
            if (ready_late[1]) begin
                old_answered <= 1'b1;
            end
            if (old_open & (old_age != 3'd4)) begin
                old_age <= old_age + 3'd1;
            end
        end
    end

    generate
        for (j = 0; j < 2; j = j + 1) begin : entry
            localparam ENTRY = j;

            wire written = result_keep & ~(bypass & sample_consume) & (done_index[0] == ENTRY);
            wire taken = sample_consume & ~bypass & (queue_head == ENTRY);
            reg  valid;
            reg  old;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    old <= 1'b0;
                end else if (flush) begin
                    valid <= (valid | written) & refresh_keep[j];
                    old <= (valid | written) & refresh_keep[j];
                end else if (written) begin
                    valid <= 1'b1;
                    old <= tail_old;
                end else if (taken | (old & old_close)) begin
                    valid <= 1'b0;
                    old <= 1'b0;
                end
            end

            assign queue_valid[j] = valid;
            assign queue_old[j] = old;
        end
    endgenerate

    // Subtract the echo of the oldest waiting sample. A flush needs an idle
    // input, so it never meets a subtraction.
    assign sample_consume = sample_valid & echo_ready & (subtract_wait == 3'd0);
    assign subtract_index = subtract_count[10:0];

    assign echo_i = bypass ? total_i : (queue_head ? queue_i1 : queue_i0);
    assign echo_q = bypass ? total_q : (queue_head ? queue_q1 : queue_q0);
    assign difference_i = {{8{sample_i[11]}}, sample_i, 4'd0} - {echo_i[22], echo_i};
    assign difference_q = {{8{sample_q[11]}}, sample_q, 4'd0} - {echo_q[22], echo_q};
    assign clipped_i = (difference_i[23:15] == 9'h000 || difference_i[23:15] == 9'h1FF) ? difference_i[15:0] : {difference_i[23], {15{~difference_i[23]}}};
    assign clipped_q = (difference_q[23:15] == 9'h000 || difference_q[23:15] == 9'h1FF) ? difference_q[15:0] : {difference_q[23], {15{~difference_q[23]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resid_valid <= 1'b0;
        end else begin
            resid_valid <= sample_consume;
        end
    end

    always @(posedge clk) begin
        if (sample_consume) begin
            resid_i <= clipped_i;
            resid_q <= clipped_q;
            resid_index <= subtract_count[10:0];
        end
    end

endmodule
