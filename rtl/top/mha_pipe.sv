// Top request pipeline. Heads get one slot grant per cycle and their requests reach the input
// flops three cycles later, read the hazard and sharer regfiles at P1, compare at P2 and are
// accepted or refused at P3 from registered compares. Updates are written at P3 and held in P4
// flops for the bypass, and a refusal flips the head's epoch so its younger requests are dropped.

module mha_pipe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   up_req_push,
    input  logic [3:0]   up_req_valid,
    input  logic [3:0]   up_req_epoch,
    input  logic [3:0]   up_req_write,
    input  logic [135:0] up_req_line,
    input  logic [63:0]  up_req_tag,
    input  logic [3:0]   up_birsp_valid,
    input  logic [31:0]  up_birsp_bitag,
    output logic [3:0]   dn_grant,
    output logic [3:0]   dn_accept,
    output logic [3:0]   dn_refuse,

    input  logic [3:0]   head_enable,
    input  logic [3:0]   head_reset,
    input  logic [1:0]   free_valid,
    input  logic [13:0]  free_id,
    input  logic [1:0]   release_valid,
    input  logic [15:0]  release_entry,
    input  logic [3:0]   line_stored,
    input  logic         spare_stored,
    output logic [3:0]   line_accept,
    output logic [3:0]   line_spare,

    output logic         commit_valid,
    output logic [6:0]   commit_id,
    output logic [1:0]   commit_head,
    output logic         commit_write,
    output logic [33:0]  commit_line,
    output logic [15:0]  commit_tag,
    output logic [7:0]   commit_entry,
    output logic         commit_snooped,
    output logic         write_ready_valid,
    output logic [6:0]   write_ready_id,

    output logic [3:0]   snoop_valid,
    output logic [31:0]  snoop_bitag,
    output logic [135:0] snoop_line,
    input  logic [3:0]   snoop_taken,

    output logic         sweep_done,
    output logic [7:0]   free_count,
    output logic [3:0]   pipe_busy
);

    localparam logic [1:0] WaitNone = 2'd0;
    localparam logic [1:0] WaitEntry = 2'd1;
    localparam logic [1:0] WaitWays = 2'd2;
    localparam logic [1:0] WaitSnoop = 2'd3;

    // sharer way: {valid, sharers[3:0], tag[26:0]}
    localparam int SharerValid = 31;

    // ------------------------------------------------------------------
    // head boundary flops

    logic [3:0]  push_q;
    logic [3:0]  req_valid_q;
    logic [3:0]  req_epoch_q;
    logic [3:0]  req_write_q;
    logic [33:0] req_line_q [4];
    logic [15:0] req_tag_q [4];
    logic [3:0]  birsp_valid_q;
    logic [31:0] birsp_bitag_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_q <= '0;
            req_valid_q <= '0;
            birsp_valid_q <= '0;
        end else begin
            push_q <= up_req_push;
            req_valid_q <= up_req_valid;
            birsp_valid_q <= up_birsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        req_epoch_q <= up_req_epoch;
        req_write_q <= up_req_write;
        birsp_bitag_q <= up_birsp_bitag;
        for (int n = 0; n < 4; n++) begin
            req_line_q[n] <= up_req_line[n*34 +: 34];
            req_tag_q[n] <= up_req_tag[n*16 +: 16];
        end
    end

    // ------------------------------------------------------------------
    // state shared across stages (declared ahead of use)

    logic [3:0]  hazard_valid [64];
    logic [3:0]  epoch;
    logic [3:0]  waiting;
    logic [3:0]  woken;
    logic        victim_release_valid;
    logic [7:0]  victim_release_entry;
    logic        slot_available;
    logic [3:0]  queue_full;
    logic [3:0]  grant_next;
    logic [3:0]  any_in_flight;
    logic        any_candidate;
    logic [6:0]  new_id;
    logic        ids_available;
    logic [6:0]  sweep_address;
    logic [5:0]  wait_set [4];
    logic [3:0]  watched_release [6];

    // ------------------------------------------------------------------
    // grant tracking: a granted request reaches the input flops 3 cycles after dn_grant

    logic [3:0] expect_valid;
    logic [3:1] expect_live;
    logic [1:0] expect_head [4];
    logic [1:0] grant_head;

    always_comb begin
        grant_head = '0;
        for (int n = 0; n < 4; n++) begin
            if (grant_next[n]) begin
                grant_head = 2'(n);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_valid <= '0;
            expect_live <= '0;
        end else begin
            expect_valid <= {expect_valid[2:0], grant_next != 4'd0};
            // A grant starts out live, so expect_valid[0] stands for stage 0 of the live bits.
            expect_live[1] <= expect_valid[0] && !head_reset[expect_head[0]];
            for (int s = 2; s < 4; s++) begin
                expect_live[s] <= expect_live[s-1] && !head_reset[expect_head[s-1]];
            end
        end
    end

    always_ff @(posedge clk) begin
        expect_head[0] <= grant_head;
        for (int s = 1; s < 4; s++) begin
            expect_head[s] <= expect_head[s-1];
        end
    end

    // ------------------------------------------------------------------
    // input stage (cycle 0)

    logic [1:0]  in_head;
    logic        in_valid;
    logic        in_drop;
    logic        in_epoch;
    logic        in_write;
    logic [33:0] in_line;
    logic [15:0] in_tag;
    logic [6:0]  in_set;

    assign in_head = expect_head[3];
    assign in_epoch = req_epoch_q[in_head];
    assign in_write = req_write_q[in_head];
    assign in_line = req_line_q[in_head];
    assign in_tag = req_tag_q[in_head];

    // A missing, stale or reset-killed answer to a grant gives its reservation back.
    assign in_valid = expect_valid[3] && expect_live[3] && req_valid_q[in_head]
                      && in_epoch == epoch[in_head] && !head_reset[in_head];
    assign in_drop = expect_valid[3] && !in_valid;

    // set fold
    assign in_set = in_line[6:0] ^ in_line[13:7] ^ in_line[20:14] ^ in_line[27:21] ^ {1'b0, in_line[33:28]};

    // ------------------------------------------------------------------
    // P1: read hazard and sharer regfiles, take an ID

    logic        p1_valid;
    logic [1:0]  p1_head;
    logic        p1_epoch;
    logic        p1_write;
    logic [33:0] p1_line;
    logic [15:0] p1_tag;
    logic [6:0]  p1_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        p1_head <= in_head;
        p1_epoch <= in_epoch;
        p1_write <= in_write;
        p1_line <= in_line;
        p1_tag <= in_tag;
        p1_set <= in_set;
    end

    // ------------------------------------------------------------------
    // P2: merge the P4 update into the macro data and compare

    logic        p2_valid;
    logic        p2_live;
    logic [1:0]  p2_head;
    logic        p2_epoch;
    logic        p2_write;
    logic [33:0] p2_line;
    logic [15:0] p2_tag;
    logic [6:0]  p2_set;
    // An ID's bank bit is the set's bit 0, because P1 takes the ID from bank p1_set[0].
    // Only ID[6:1] is staged, and ID[0] is read from the set.
    logic [6:1]  p2_id;
    // set compares with the request ahead, made a cycle early for the bypass selects
    logic        p2_after_hazard;
    logic        p2_after_sharer;
    logic        p3_after_hazard;
    logic        p3_after_sharer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        p2_live <= !head_reset[p1_head];
        p2_head <= p1_head;
        p2_epoch <= p1_epoch;
        p2_write <= p1_write;
        p2_line <= p1_line;
        p2_tag <= p1_tag;
        p2_set <= p1_set;
        p2_id <= new_id[6:1];
    end

    // regfile read data and the P4 update records
    logic [63:0] hazard_read [4];
    logic [63:0] sharer_read [4];
    logic [3:0]  p4_hazard_write;
    logic [38:0] p4_hazard_data [4];
    logic [37:0] p4_hazard_fields [4];
    logic        p4_set_msb;
    logic [3:0]  p4_victim_way;
    logic [3:0]  p4_sharer_write;
    logic [2:0]  p4_sharer_way;
    logic [63:0] p4_sharer_data;

    // P3 register fields
    logic        p3_valid;
    logic        p3_live;
    logic [1:0]  p3_head;
    logic        p3_epoch;
    logic        p3_write;
    logic [33:0] p3_line;
    logic [15:0] p3_tag;
    logic [6:0]  p3_set;
    logic [6:1]  p3_id;
    logic [3:0]  p3_hazard_match;
    logic [63:0] p3_sharer_word [4];
    logic [7:0]  p3_sharer_hit;
    // Packed, because Yosys makes a memory of a small unpacked array and then names its
    // flops by merged word.
    logic [7:0][3:0] p3_sharer_busy;
    logic [38:0] p3_check_hazard [4];
    logic        p3_same_line;
    logic [3:0]  p3_row;
    logic [255:0] hazard_clear;

    // Hazard entry: {in tracker, tracker way[2:0], set[6], line[33:0]}. The entry keeps the
    // tracker way of its line, which cannot move while the entry is valid, so a busy way is
    // found by a 3-bit compare instead of a tag compare.
    logic [38:0] p2_hazard [4];
    logic [63:0] p2_word [4];
    logic [31:0] p2_way [8];
    logic [3:0]  p2_hazard_match;
    logic [7:0]  p2_sharer_hit;
    logic [3:0]  p2_sharer_busy [8];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (p4_hazard_write[w] && p2_after_hazard) begin
                p2_hazard[w] = p4_hazard_data[w];
            end else begin
                p2_hazard[w] = hazard_read[w][38:0];
            end
            p2_hazard_match[w] = p2_hazard[w][33:0] == p2_line;
        end

        for (int k = 0; k < 4; k++) begin
            if (p4_sharer_write[k] && p2_after_sharer) begin
                p2_word[k] = p4_sharer_data;
            end else begin
                p2_word[k] = sharer_read[k];
            end
        end

        for (int s = 0; s < 8; s++) begin
            p2_way[s] = p2_word[s/2][(s%2)*32 +: 32];
            p2_sharer_hit[s] = p2_way[s][SharerValid] && p2_way[s][26:0] == p2_line[33:7];
            for (int w = 0; w < 4; w++) begin
                p2_sharer_busy[s][w] = p2_hazard[w][38] && p2_hazard[w][37:35] == 3'(s)
                                       && p2_hazard[w][34] == p2_set[6];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p3_valid <= 1'b0;
        end else begin
            p3_valid <= p2_valid;
        end
    end

    always_ff @(posedge clk) begin
        p3_live <= p2_live && !head_reset[p2_head];
        p3_head <= p2_head;
        p3_epoch <= p2_epoch;
        p3_write <= p2_write;
        p3_line <= p2_line;
        p3_tag <= p2_tag;
        p3_set <= p2_set;
        p3_id <= p2_id;
        p2_after_hazard <= p1_set[5:0] == p3_set[5:0];
        p2_after_sharer <= p1_set == p3_set;
        p3_after_hazard <= p2_set[5:0] == p3_set[5:0];
        p3_after_sharer <= p2_set == p3_set;
        p3_hazard_match <= p2_hazard_match;
        for (int k = 0; k < 4; k++) begin
            p3_sharer_word[k] <= p2_word[k];
        end
        p3_sharer_hit <= p2_sharer_hit;
        for (int k = 0; k < 8; k++) begin
            p3_sharer_busy[k] <= p2_sharer_busy[k];
        end
        for (int k = 0; k < 4; k++) begin
            p3_check_hazard[k] <= p2_hazard[k];
        end
        p3_same_line <= p2_line == p3_line;
        for (int w = 0; w < 4; w++) begin
            p3_row[w] <= hazard_valid[p2_set[5:0]][w] && !watched_release[0][w];
        end
    end

    // ------------------------------------------------------------------
    // P3: decision from registered compares, the P4 update of the previous request and
    // the valid flops

    logic [5:0]  p3_hazard_set;
    logic        same_hazard_set;
    logic        same_sharer_set;
    logic [3:0]  row;
    logic [3:0]  written_way;
    logic        victim_match;
    logic [3:0]  line_match;
    logic        hazard_hit;
    logic [1:0]  hit_way;
    logic [31:0] way [8];
    logic [7:0]  changed_way;
    logic [7:0]  sharer_hit;
    logic [7:0]  invalid_way;
    logic [7:0]  eligible;
    logic        any_sharer_hit;
    logic [2:0]  sharer_hit_way;
    logic [2:0]  invalid_index;
    logic [2:0]  victim_index;
    logic        evict;
    logic [1:0]  request_way;
    logic [1:0]  victim_way;
    logic [2:0]  free_ways;
    logic        enough_ways;
    logic [3:0]  me;
    logic [30:0] hit_entry;
    logic [30:0] victim_entry;
    logic [3:0]  targets;
    logic        needs_snoop;
    logic        snoop_blocked;
    logic        fresh;
    logic        refuse;
    logic        accept;
    logic        pipe_drop;
    logic [6:0]  victim_low;
    logic [33:0] victim_line;
    logic        sharer_change;
    logic [2:0]  change_index;
    logic [31:0] change_value;
    logic [63:0] change_word;
    logic [3:0]  hazard_write;
    logic [38:0] hazard_data [4];
    logic [3:0]  sharer_write;
    logic [7:0]  request_entry;
    logic [7:0]  snoop_entry;
    logic [33:0] snoop_target_line;

    assign p3_hazard_set = p3_set[5:0];
    assign same_hazard_set = p3_after_hazard;
    assign same_sharer_set = p3_after_sharer;
    // The valid row was read at P2, so the ways written by the request now in P4 are added.
    assign row = p3_row | (p4_hazard_write & {4{same_hazard_set}});
    assign me = 4'b0001 << p3_head;

    // hazard ways written by the request now in P4
    always_comb begin
        written_way = p4_hazard_write & {4{same_hazard_set}};
        victim_match = same_sharer_set && p3_sharer_hit[p4_sharer_way];
        for (int w = 0; w < 4; w++) begin
            if (written_way[w]) begin
                line_match[w] = p4_victim_way[w] ? victim_match : p3_same_line;
            end else begin
                line_match[w] = p3_hazard_match[w];
            end
        end
        hazard_hit = (row & line_match) != 4'd0;
        hit_way = '0;
        for (int w = 3; w >= 0; w--) begin
            if (row[w] && line_match[w]) begin
                hit_way = 2'(w);
            end
        end
    end

    // sharer ways with the P4 word merged. The way it changed holds its line, which has
    // a valid hazard entry, so that way is never a victim.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            changed_way[s] = p4_sharer_write[s/2] && same_sharer_set && p4_sharer_way == 3'(s);
            if (p4_sharer_write[s/2] && same_sharer_set) begin
                way[s] = p4_sharer_data[(s%2)*32 +: 32];
            end else begin
                way[s] = p3_sharer_word[s/2][(s%2)*32 +: 32];
            end
            if (changed_way[s]) begin
                sharer_hit[s] = way[s][SharerValid] && p3_same_line;
            end else begin
                sharer_hit[s] = p3_sharer_hit[s];
            end
            invalid_way[s] = !way[s][SharerValid];
            eligible[s] = way[s][SharerValid] && !changed_way[s]
                          && (row & p3_sharer_busy[s] & ~written_way) == 4'd0;
        end
    end

    // way picks, lowest number first
    always_comb begin
        sharer_hit_way = '0;
        invalid_index = '0;
        victim_index = '0;
        for (int s = 7; s >= 0; s--) begin
            if (sharer_hit[s]) begin
                sharer_hit_way = 3'(s);
            end
            if (invalid_way[s]) begin
                invalid_index = 3'(s);
            end
            if (eligible[s]) begin
                victim_index = 3'(s);
            end
        end
        request_way = '0;
        for (int w = 3; w >= 0; w--) begin
            if (!row[w]) begin
                request_way = 2'(w);
            end
        end
        victim_way = '0;
        for (int w = 3; w >= 0; w--) begin
            if (!row[w] && 2'(w) != request_way) begin
                victim_way = 2'(w);
            end
        end
        free_ways = 3'(!row[0]) + 3'(!row[1]) + 3'(!row[2]) + 3'(!row[3]);
    end

    assign any_sharer_hit = sharer_hit != 8'd0;
    assign hit_entry = way[sharer_hit_way][30:0];
    assign victim_entry = way[victim_index][30:0];
    assign evict = !p3_write && !any_sharer_hit && invalid_way == 8'd0;
    assign enough_ways = evict ? free_ways >= 3'd2 : free_ways != 3'd0;

    always_comb begin
        targets = '0;
        if (p3_write && any_sharer_hit) begin
            targets = hit_entry[30:27] & ~me;
        end else if (evict) begin
            targets = victim_entry[30:27];
        end
    end

    assign needs_snoop = targets != 4'd0;
    assign snoop_blocked = needs_snoop && (!slot_available || (targets & queue_full) != 4'd0);

    // decision
    assign fresh = p3_valid && p3_live && p3_epoch == epoch[p3_head] && !head_reset[p3_head];
    // No victim refusal is needed: at most four ways hold a line with a valid hazard entry
    // or the P4 update, so an evicting read always finds one of the eight eligible.
    assign refuse = fresh && (hazard_hit || !enough_ways || snoop_blocked);
    assign accept = fresh && !refuse;
    assign pipe_drop = p3_valid && !accept;

    // victim line rebuilt from its tag and the set fold
    assign victim_low = p3_set ^ victim_entry[6:0] ^ victim_entry[13:7] ^ victim_entry[20:14]
                        ^ {1'b0, victim_entry[26:21]};
    assign victim_line = {victim_entry[26:0], victim_low};

    // sharer update
    always_comb begin
        sharer_change = 1'b1;
        change_index = sharer_hit_way;
        change_value = {1'b1, me, p3_line[33:7]};
        if (p3_write) begin
            sharer_change = any_sharer_hit;
            if ((hit_entry[30:27] & me) == 4'd0) begin
                change_value = '0;
            end
        end else if (any_sharer_hit) begin
            change_value = {1'b1, hit_entry[30:27] | me, hit_entry[26:0]};
        end else if (!evict) begin
            change_index = invalid_index;
        end else begin
            change_index = victim_index;
        end

        if (change_index[0]) begin
            change_word = {change_value, way[{change_index[2:1], 1'b0}]};
        end else begin
            change_word = {way[{change_index[2:1], 1'b1}], change_value};
        end

        for (int k = 0; k < 4; k++) begin
            sharer_write[k] = accept && sharer_change && change_index[2:1] == 2'(k);
        end
    end

    // hazard update
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            hazard_write[w] = accept && (request_way == 2'(w) || (evict && victim_way == 2'(w)));
            if (evict && victim_way == 2'(w)) begin
                hazard_data[w] = {4'd0, p3_set[6], victim_line};
            end else begin
                hazard_data[w] = {sharer_change && change_value[SharerValid], change_index, p3_set[6], p3_line};
            end
        end
    end

    assign request_entry = {request_way, p3_hazard_set};
    assign snoop_entry = p3_write ? request_entry : {victim_way, p3_hazard_set};
    assign snoop_target_line = p3_write ? p3_line : victim_line;

    // ------------------------------------------------------------------
    // P4 records, commit and head answers

    logic [6:1] commit_id_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p4_hazard_write <= '0;
            p4_sharer_write <= '0;
            commit_valid <= 1'b0;
        end else begin
            p4_hazard_write <= hazard_write;
            p4_sharer_write <= sharer_write;
            commit_valid <= accept;
        end
    end

    // Every hazard way written in one cycle gets bit 6 of the request's set, so the P4
    // record keeps that bit once.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            p4_hazard_data[k] = {p4_hazard_fields[k][37:34], p4_set_msb, p4_hazard_fields[k][33:0]};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            p4_hazard_fields[k] <= {hazard_data[k][38:35], hazard_data[k][33:0]};
        end
        p4_set_msb <= p3_set[6];
        for (int w = 0; w < 4; w++) begin
            p4_victim_way[w] <= evict && victim_way == 2'(w);
        end
        p4_sharer_way <= change_index;
        p4_sharer_data <= change_word;
        commit_id_high <= p3_id;
        commit_head <= p3_head;
        commit_write <= p3_write;
        commit_line <= p3_line;
        commit_tag <= p3_tag;
        commit_entry <= request_entry;
        commit_snooped <= p3_write && needs_snoop;
    end

    assign commit_id = {commit_id_high, commit_entry[0]};

    // ------------------------------------------------------------------
    // regfiles: four hazard ways, four sharer words of two ways each

    logic [63:0] hazard_write_word [4];
    logic [3:0]  sharer_write_enable;
    logic [6:0]  sharer_write_address;
    logic [63:0] sharer_write_word;

    assign sharer_write_enable = sweep_done ? sharer_write : 4'b1111;
    assign sharer_write_address = sweep_done ? p3_set : sweep_address;
    assign sharer_write_word = sweep_done ? change_word : 64'd0;

    for (genvar w = 0; w < 4; w++) begin : g_hazard
        assign hazard_write_word[w] = {25'd0, hazard_data[w]};

        mha_rf_64x64 u_way (
            .clk           (clk),
            .read_enable   (p1_valid),
            .read_address  (p1_set[5:0]),
            .read_data     (hazard_read[w]),
            .write_enable  (hazard_write[w]),
            .write_address (p3_hazard_set),
            .write_data    (hazard_write_word[w])
        );
    end

    for (genvar k = 0; k < 4; k++) begin : g_sharer
        mha_rf_128x64 u_word (
            .clk           (clk),
            .read_enable   (p1_valid),
            .read_address  (p1_set),
            .read_data     (sharer_read[k]),
            .write_enable  (sharer_write_enable[k]),
            .write_address (sharer_write_address),
            .write_data    (sharer_write_word)
        );
    end

    // sharer sweep after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_address <= '0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 7'd1;
            sweep_done <= sweep_address == 7'd127;
        end
    end

    // ------------------------------------------------------------------
    // hazard valid bits

    // Ways released in this cycle in the sets watched by P2 (0), P3 (1) and the
    // waiting heads (2 to 5)
    logic [5:0] watched_set [6];

    assign watched_set[0] = p2_set[5:0];
    assign watched_set[1] = p3_hazard_set;

    for (genvar n = 0; n < 4; n++) begin : g_watched
        assign watched_set[n+2] = wait_set[n];
    end

    for (genvar k = 0; k < 6; k++) begin : g_release
        always_comb begin
            watched_release[k] = '0;
            for (int m = 0; m < 2; m++) begin
                if (release_valid[m] && release_entry[m*8 +: 6] == watched_set[k]) begin
                    watched_release[k][release_entry[m*8+6 +: 2]] = 1'b1;
                end
            end
            if (victim_release_valid && victim_release_entry[5:0] == watched_set[k]) begin
                watched_release[k][victim_release_entry[7:6]] = 1'b1;
            end
        end
    end

    always_comb begin
        hazard_clear = '0;
        for (int m = 0; m < 2; m++) begin
            if (release_valid[m]) begin
                hazard_clear[release_entry[m*8 +: 8]] = 1'b1;
            end
        end
        if (victim_release_valid) begin
            hazard_clear[victim_release_entry] = 1'b1;
        end
    end

    // entry index {way, set}
    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            for (int set = 0; set < 64; set++) begin
                if (!rst_n) begin
                    hazard_valid[set][w] <= 1'b0;
                end else if (hazard_write[w] && p3_hazard_set == 6'(set)) begin
                    hazard_valid[set][w] <= 1'b1;
                end else if (hazard_clear[w*64 + set]) begin
                    hazard_valid[set][w] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // epochs and wait conditions

    logic [1:0] wait_kind [4];
    logic [1:0] wait_way [4];
    logic       wait_two [4];
    logic [3:0] wait_targets [4];
    logic [3:0] wait_row [4];
    logic [3:0] wait_over;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            unique case (wait_kind[n])
                WaitEntry: wait_over[n] = !wait_row[n][wait_way[n]];
                WaitWays: wait_over[n] = wait_two[n] ? (3'(!wait_row[n][0]) + 3'(!wait_row[n][1])
                                                        + 3'(!wait_row[n][2]) + 3'(!wait_row[n][3])) >= 3'd2
                                                     : wait_row[n] != 4'b1111;
                WaitSnoop: wait_over[n] = slot_available && (wait_targets[n] & queue_full) == 4'd0;
                default: wait_over[n] = 1'b1;
            endcase
            waiting[n] = wait_kind[n] != WaitNone;
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (!rst_n || head_reset[n]) begin
                epoch[n] <= 1'b0;
                wait_kind[n] <= WaitNone;
                woken[n] <= 1'b0;
            end else if (refuse && p3_head == 2'(n)) begin
                epoch[n] <= !epoch[n];
                woken[n] <= 1'b0;
                if (hazard_hit) begin
                    wait_kind[n] <= WaitEntry;
                end else if (!enough_ways) begin
                    wait_kind[n] <= WaitWays;
                end else begin
                    wait_kind[n] <= WaitSnoop;
                end
            end else if (waiting[n] && wait_over[n]) begin
                wait_kind[n] <= WaitNone;
                woken[n] <= 1'b1;
            end else if (grant_next[n]) begin
                woken[n] <= 1'b0;
            end
        end
    end

    // Both waits on the hazard table are levels on the valid flops, so a release in the
    // refusal cycle is seen in the next one. Each head watches a copy of its set's valid
    // row instead of a 64-way select: the copy is taken from the P3 row at the refusal and
    // then sees the same writes and releases as the flops, so it always equals them.
    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (refuse && p3_head == 2'(n)) begin
                wait_set[n] <= p3_hazard_set;
                wait_way[n] <= hit_way;
                wait_two[n] <= evict;
                wait_targets[n] <= targets;
                wait_row[n] <= row & ~watched_release[1];
            end else begin
                for (int w = 0; w < 4; w++) begin
                    if (hazard_write[w] && p3_hazard_set == wait_set[n]) begin
                        wait_row[n][w] <= 1'b1;
                    end else if (watched_release[n+2][w]) begin
                        wait_row[n][w] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // answers to the heads

    // A write's accept makes its head send the two beats, so it goes out only when a place
    // for the line is free: the head's own line registers, or else the spare line if no
    // other head holds it. Later answers of that head wait behind it, and a refusal goes
    // out only after every earlier accept.
    // A line written in this cycle frees its place at once, without a register, because
    // the new write's beat 0 reaches that place at least four cycles later. With the
    // register a streaming head would get 2 lines in 7 cycles, below its link rate.
    logic [2:0] answer_count [4];
    logic [3:0] refuse_waiting;
    logic [3:0] spare_wanted;
    logic [3:0] spare_taken;
    logic       spare_busy;
    logic [1:0] spare_holder;
    logic       spare_free;

    // the spare goes to the lowest head that needs it
    assign spare_free = !spare_busy || spare_stored;
    assign spare_taken = {4{spare_free}} & spare_wanted & (~spare_wanted + 4'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_busy <= 1'b0;
            spare_holder <= '0;
        end else if (spare_taken != '0) begin
            spare_busy <= 1'b1;
            spare_holder <= {spare_taken[3] || spare_taken[2], spare_taken[3] || spare_taken[1]};
        end else if (spare_stored || head_reset[spare_holder]) begin
            spare_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(spare_stored && !spare_busy)) else $error("spare line stored while not lent");
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_answer
        logic [7:0] write_flags;
        logic [2:0] front;
        logic [2:0] count;
        logic       refuse_owed;
        logic       own_busy;
        logic       room;
        logic       mine;
        logic       pop;
        logic       bypass;
        logic       push;
        logic       send_refuse;
        logic       write_sent;

        assign mine = p3_head == 2'(n);
        assign room = !own_busy || line_stored[n];
        assign spare_wanted[n] = count != '0 && write_flags[front] && !room && !head_reset[n];
        assign pop = count != '0 && (!write_flags[front] || room || spare_taken[n]);
        assign bypass = accept && mine && count == '0 && (!p3_write || room);
        assign push = accept && mine && !bypass;
        assign send_refuse = (refuse_owed || (refuse && mine)) && count == '0;
        assign write_sent = (pop && write_flags[front]) || (bypass && p3_write);
        assign answer_count[n] = count;
        assign refuse_waiting[n] = refuse_owed;

        always_ff @(posedge clk) begin
            if (!rst_n || head_reset[n]) begin
                front <= '0;
                count <= '0;
                refuse_owed <= 1'b0;
                own_busy <= 1'b0;
                dn_accept[n] <= 1'b0;
                line_accept[n] <= 1'b0;
                line_spare[n] <= 1'b0;
                dn_refuse[n] <= 1'b0;
            end else begin
                front <= front + 3'(pop);
                count <= count + 3'(push) - 3'(pop);
                refuse_owed <= (refuse_owed || (refuse && mine)) && !send_refuse;
                own_busy <= (write_sent && !spare_taken[n]) || (own_busy && !line_stored[n]);
                dn_accept[n] <= pop || bypass;
                line_accept[n] <= write_sent;
                line_spare[n] <= spare_taken[n];
                dn_refuse[n] <= send_refuse;
            end
            if (push) begin
                write_flags[front + count] <= p3_write;
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n && !head_reset[n]) begin
                assert (!(push && count == 3'd7 && !pop)) else $error("answer queue of head %0d overflows", n);
                assert (!(line_stored[n] && !own_busy)) else $error("head %0d stored a line it was not asked for", n);
                assert (!((refuse_owed || (refuse && mine)) && accept && mine))
                    else $error("head %0d accepted after a refusal", n);
            end
        end
    end

    // ------------------------------------------------------------------
    // slot grant and IDs

    logic [3:0] head_ready;
    logic [3:0] accept_head;
    logic [3:0] drop_input_head;
    logic [3:0] drop_pipe_head;

    // A head whose refusal is still queued has not rewound, so it gets no grant yet.
    assign head_ready = head_enable & ~waiting & ~refuse_waiting & {4{sweep_done}};
    // P3 outcomes reach the counts one cycle late, which only delays a grant. commit_id
    // is loaded at every P3, so it also holds the ID of a dropped request.
    logic       p4_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_head <= '0;
            drop_pipe_head <= '0;
            p4_drop <= 1'b0;
        end else begin
            accept_head <= {4{accept}} & me & ~head_reset;
            drop_pipe_head <= {4{pipe_drop && p3_live}} & me & ~head_reset;
            p4_drop <= pipe_drop;
        end
    end

    assign drop_input_head = {4{in_drop && expect_live[3]}} & (4'b0001 << in_head);

    mha_slot_grant u_grant (
        .clk           (clk),
        .rst_n         (rst_n),
        .head_ready    (head_ready),
        .head_reset    (head_reset),
        .woken         (woken),
        .ids_available (ids_available),
        .answers       (answer_count),
        .push          (push_q),
        .accept        (accept_head),
        .drop_input    (drop_input_head),
        .drop_pipe     (drop_pipe_head),
        .grant_next    (grant_next),
        .grant         (dn_grant),
        .any_candidate (any_candidate),
        .in_flight     (any_in_flight)
    );

    mha_free_ids u_ids (
        .clk          (clk),
        .rst_n        (rst_n),
        .grant        (grant_next != 4'd0),
        .take         (p1_valid),
        .take_bank    (p1_set[0]),
        .take_id      (new_id),
        .input_drop   (in_drop),
        .pipe_drop    (p4_drop),
        .pipe_drop_id (commit_id),
        .free_valid   (free_valid),
        .free_id      (free_id),
        .available    (ids_available),
        .count        (free_count)
    );

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            pipe_busy[n] = any_in_flight[n]
                           || (p1_valid && p1_head == 2'(n))
                           || (p2_valid && p2_head == 2'(n))
                           || (p3_valid && p3_head == 2'(n));
        end
    end

    // ------------------------------------------------------------------
    // snoops

    mha_snoop_table u_snoop_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .alloc             (accept && needs_snoop),
        .alloc_entry       (snoop_entry),
        .alloc_id          (p3_id),
        .alloc_write       (p3_write),
        .alloc_targets     (targets),
        .response_valid    (birsp_valid_q),
        .response_bitag    (birsp_bitag_q),
        .head_reset        (head_reset),
        .slot_available    (slot_available),
        .write_ready_valid (write_ready_valid),
        .write_ready_id    (write_ready_id),
        .release_valid     (victim_release_valid),
        .release_entry     (victim_release_entry)
    );

    // Pushes are registered at P4 to keep the queues off the P3 decision path. One copy
    // of the snoop serves every target head. A snoop's hazard set is the request's own,
    // so its BITag takes the set bits from commit_entry.
    logic [3:0]  snoop_push;
    logic [1:0]  snoop_push_way;
    logic [33:0] snoop_push_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_push <= '0;
        end else begin
            snoop_push <= {4{accept}} & targets & ~head_reset;
        end
        snoop_push_way <= snoop_entry[7:6];
        snoop_push_line <= snoop_target_line;
    end

    for (genvar n = 0; n < 4; n++) begin : g_snoop_queue
        mha_snoop_queue u_queue (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .flush         (head_reset[n]),
            .push          (snoop_push[n]),
            .push_bitag    ({snoop_push_way, commit_entry[5:0]}),
            .push_line     (snoop_push_line),
            .pop           (snoop_taken[n]),
            .credit_return (birsp_valid_q[n]),
            .valid         (snoop_valid[n]),
            .bitag         (snoop_bitag[n*8 +: 8]),
            .line          (snoop_line[n*34 +: 34]),
            .full          (queue_full[n])
        );
    end

    // ------------------------------------------------------------------
    // checks

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(p3_valid && $countones(row & line_match) > 1))
                else $error("two valid hazard entries hold line %h", p3_line);
            for (int w = 0; w < 4; w++) begin
                assert (!(accept && evict && row[w] && !written_way[w] && p3_check_hazard[w][34] == p3_set[6]
                          && p3_check_hazard[w][33:0] == victim_line))
                    else $error("victim line %h has a valid hazard entry", victim_line);
            end
            assert (!(accept && evict && victim_line == p3_line))
                else $error("victim equals the request line");
            assert (!(fresh && evict && eligible == 8'd0))
                else $error("no eligible sharer victim in set %h", p3_set);
            assert (!(accept && (targets & queue_full) != 4'd0))
                else $error("snoop pushed into a full queue");
            for (int n = 0; n < 4; n++) begin
                assert (!(waiting[n] && wait_row[n] != hazard_valid[wait_set[n]]))
                    else $error("head %0d wait row differs from the valid flops of set %0d", n, wait_set[n]);
            end
            for (int n = 0; n < 4; n++) begin
                assert (!(req_valid_q[n] && !head_reset[n] && !(expect_valid[3] && in_head == 2'(n))))
                    else $error("request from head %0d arrived without a grant", n);
            end
            assert (!(dn_grant != 4'd0 && !sweep_done))
                else $error("grant before the sharer sweep finished");
            assert ($countones(dn_grant) <= 1) else $error("more than one grant");
        end
    end

    // request input to decision: exactly 3 cycles
    // buffer free to credit: counter at t+1, dn_grant at t+2
    // Written as immediate assertions on the previous cycle's flags, which every
    // simulator of the project reads; the flags feed nothing else.
    logic in_valid_before;
    logic p1_valid_before;
    logic p2_valid_before;
    logic candidate_before;

    always_ff @(posedge clk) begin
        in_valid_before <= rst_n && in_valid;
        p1_valid_before <= rst_n && p1_valid;
        p2_valid_before <= rst_n && p2_valid;
        candidate_before <= rst_n && any_candidate;
        if (rst_n) begin
            assert (!in_valid_before || p1_valid) else $error("request left the input without reaching P1");
            assert (!p1_valid_before || p2_valid) else $error("request left P1 without reaching P2");
            assert (!p2_valid_before || (p3_valid && (accept || refuse || pipe_drop)))
                else $error("request reached no decision 3 cycles after the input");
            assert (!candidate_before || dn_grant != 4'd0) else $error("an eligible head got no grant");
        end
    end

endmodule
