// Grebe-AUTH top-level testbench

module grebe_auth_tb;

    import grebe_bench_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int PORTS = 4;
    localparam int CANDIDATES = 64;
    localparam int HISTORY = 64;
    localparam int VERDICT_LIMIT = 28;

    // A minimum frame on idle lanes: its length block starts the only group at t0+2, tag_valid follows at t0+12
    // and the commit granted then gives the verdict at t0+16
    localparam int IDLE_MINIMUM_LATENCY = 16;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int FABRIC_RESET_CYCLES = 8;
    localparam int FABRIC_RESET_SETTLE = 6;
    localparam logic [31:0] ID_VALUE = 32'h4752_4542;
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_STATUS = 16'h0004;
    localparam logic [15:0] ADDR_KEY = 16'h0010;
    localparam logic [15:0] ADDR_INSTALL = 16'h0020;
    localparam logic [15:0] ADDR_COUNTS = 16'h2000;
    localparam logic [15:0] ADDR_STATS = 16'h4000;
    localparam int AHB_OKAY = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_ABORTED = 2;

    // Clocks and resets
    real    period_ns = 0.888;
    logic   core_clk = 1'b0;
    logic   fabric_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   fabric_rst_n = 1'b0;
    longint cycle = 0;
    longint fabric_cycle = 0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("bench: core_clk period %0.3f ns", period_ns);
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    real fabric_offset_ns = 0.37;

    // A stretch lengthens one low phase of fabric_clk, which moves its edges against core_clk's
    real fabric_stretch_ns = 0.0;

    initial begin
        void'($value$plusargs("fabric_offset_ns=%f", fabric_offset_ns));
        #(fabric_offset_ns);
        forever begin
            #1.0 fabric_clk = ~fabric_clk;
            if (!fabric_clk && fabric_stretch_ns > 0.0) begin
                #(fabric_stretch_ns);
                fabric_stretch_ns = 0.0;
            end
        end
    end

    // Late fabric reset edge
    // With +reset_late=1, a fall of fabric_rst_n within RESET_LATE_WINDOW_NS before a rising edge of fabric_clk
    // reaches the DUT's pin just after that edge, so the reset synchronizer's first retiming flop takes the
    // assertion one edge late, as a real flop may when the reset breaks its setup time. The pin feeds nothing but
    // the synchronizer, so this is the same to the DUT, while the master and the checks keep the earlier fall.
    localparam real RESET_LATE_WINDOW_NS = 0.05;
    localparam int  RESET_LATE_STEPS = 50;
    int     reset_late = 0;
    int     reset_late_edges = 0;
    bit     reset_late_taken = 1'b0;
    logic   fabric_rst_pin_n = 1'b0;

    initial void'($value$plusargs("reset_late=%d", reset_late));

    always @(fabric_rst_n) begin
        logic clock_before;
        if (fabric_rst_n === 1'b0) begin
            reset_late_taken = 1'b0;
            if (reset_late != 0 && fabric_cycle > 0) begin
                // Look for a rising edge inside the window, one picosecond at a time
                for (int step = 0; step < RESET_LATE_STEPS; step++) begin
                    clock_before = fabric_clk;
                    #0.001;
                    if (clock_before === 1'b0 && fabric_clk === 1'b1) begin
                        reset_late_taken = 1'b1;
                        break;
                    end
                end

                // Release the pin clear of the edge
                if (reset_late_taken) begin
                    #0.01;
                    reset_late_edges++;
                    note($sformatf("fabric reset taken one edge late (%0d so far)", reset_late_edges));
                end
            end
        end
        fabric_rst_pin_n = fabric_rst_n;
    end

    // Ports of the four partitions
    logic         rx_valid      [PORTS];
    logic         rx_ready      [PORTS];
    logic [127:0] rx_data       [PORTS];
    logic         rx_sop        [PORTS];
    logic         rx_eop        [PORTS];
    logic [3:0]   rx_bytes      [PORTS];
    logic [7:0]   rx_assoc      [PORTS];
    logic         mask_valid    [PORTS];
    logic         mask_ready    [PORTS];
    logic [127:0] mask_data     [PORTS];
    logic         tx_valid      [PORTS];
    logic [127:0] tx_data       [PORTS];
    logic         tx_sop        [PORTS];
    logic         tx_eop        [PORTS];
    logic [3:0]   tx_bytes      [PORTS];
    logic         verdict_valid [PORTS];
    logic         verdict_pass  [PORTS];
    logic [1:0]   verdict_code  [PORTS];
    logic [7:0]   verdict_assoc [PORTS];
    logic         verdict_flush [PORTS];

    // AHB-Lite
    logic         ahb_sel = 1'b0;
    logic [15:0]  ahb_addr = '0;
    logic [1:0]   ahb_trans = 2'b00;
    logic         ahb_write = 1'b0;
    logic [2:0]   ahb_size = 3'd2;
    logic [2:0]   ahb_burst = 3'd0;
    logic [3:0]   ahb_prot = 4'b0011;
    logic         ahb_mastlock = 1'b0;
    logic [31:0]  ahb_wdata = '0;
    logic         ahb_ready;
    logic         ahb_readyout;
    logic         ahb_resp;
    logic [31:0]  ahb_rdata;
    logic [59:0]  scan_out;

    // A single slave drives HREADY
    assign ahb_ready = ahb_readyout;

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            rx_valid[p] = 1'b0;
            rx_data[p] = '0;
            rx_sop[p] = 1'b0;
            rx_eop[p] = 1'b0;
            rx_bytes[p] = '0;
            rx_assoc[p] = '0;
            mask_valid[p] = 1'b0;
            mask_data[p] = '0;
        end
    end

    grebe_auth dut (
        .core_clk          (core_clk),
        .fabric_clk        (fabric_clk),
        .core_rst_n        (core_rst_n),
        .fabric_rst_n      (fabric_rst_pin_n),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (60'd0),
        .scan_out          (scan_out),
        .rx0_valid         (rx_valid[0]),
        .rx0_ready         (rx_ready[0]),
        .rx0_data          (rx_data[0]),
        .rx0_sop           (rx_sop[0]),
        .rx0_eop           (rx_eop[0]),
        .rx0_bytes         (rx_bytes[0]),
        .rx0_assoc         (rx_assoc[0]),
        .mask0_valid       (mask_valid[0]),
        .mask0_ready       (mask_ready[0]),
        .mask0_data        (mask_data[0]),
        .tx0_valid         (tx_valid[0]),
        .tx0_data          (tx_data[0]),
        .tx0_sop           (tx_sop[0]),
        .tx0_eop           (tx_eop[0]),
        .tx0_bytes         (tx_bytes[0]),
        .verdict0_valid    (verdict_valid[0]),
        .verdict0_pass     (verdict_pass[0]),
        .verdict0_code     (verdict_code[0]),
        .verdict0_assoc    (verdict_assoc[0]),
        .verdict0_flush    (verdict_flush[0]),
        .rx1_valid         (rx_valid[1]),
        .rx1_ready         (rx_ready[1]),
        .rx1_data          (rx_data[1]),
        .rx1_sop           (rx_sop[1]),
        .rx1_eop           (rx_eop[1]),
        .rx1_bytes         (rx_bytes[1]),
        .rx1_assoc         (rx_assoc[1]),
        .mask1_valid       (mask_valid[1]),
        .mask1_ready       (mask_ready[1]),
        .mask1_data        (mask_data[1]),
        .tx1_valid         (tx_valid[1]),
        .tx1_data          (tx_data[1]),
        .tx1_sop           (tx_sop[1]),
        .tx1_eop           (tx_eop[1]),
        .tx1_bytes         (tx_bytes[1]),
        .verdict1_valid    (verdict_valid[1]),
        .verdict1_pass     (verdict_pass[1]),
        .verdict1_code     (verdict_code[1]),
        .verdict1_assoc    (verdict_assoc[1]),
        .verdict1_flush    (verdict_flush[1]),
        .rx2_valid         (rx_valid[2]),
        .rx2_ready         (rx_ready[2]),
        .rx2_data          (rx_data[2]),
        .rx2_sop           (rx_sop[2]),
        .rx2_eop           (rx_eop[2]),
        .rx2_bytes         (rx_bytes[2]),
        .rx2_assoc         (rx_assoc[2]),
        .mask2_valid       (mask_valid[2]),
        .mask2_ready       (mask_ready[2]),
        .mask2_data        (mask_data[2]),
        .tx2_valid         (tx_valid[2]),
        .tx2_data          (tx_data[2]),
        .tx2_sop           (tx_sop[2]),
        .tx2_eop           (tx_eop[2]),
        .tx2_bytes         (tx_bytes[2]),
        .verdict2_valid    (verdict_valid[2]),
        .verdict2_pass     (verdict_pass[2]),
        .verdict2_code     (verdict_code[2]),
        .verdict2_assoc    (verdict_assoc[2]),
        .verdict2_flush    (verdict_flush[2]),
        .rx3_valid         (rx_valid[3]),
        .rx3_ready         (rx_ready[3]),
        .rx3_data          (rx_data[3]),
        .rx3_sop           (rx_sop[3]),
        .rx3_eop           (rx_eop[3]),
        .rx3_bytes         (rx_bytes[3]),
        .rx3_assoc         (rx_assoc[3]),
        .mask3_valid       (mask_valid[3]),
        .mask3_ready       (mask_ready[3]),
        .mask3_data        (mask_data[3]),
        .tx3_valid         (tx_valid[3]),
        .tx3_data          (tx_data[3]),
        .tx3_sop           (tx_sop[3]),
        .tx3_eop           (tx_eop[3]),
        .tx3_bytes         (tx_bytes[3]),
        .verdict3_valid    (verdict_valid[3]),
        .verdict3_pass     (verdict_pass[3]),
        .verdict3_code     (verdict_code[3]),
        .verdict3_assoc    (verdict_assoc[3]),
        .verdict3_flush    (verdict_flush[3]),
        .ahb_sel           (ahb_sel),
        .ahb_addr          (ahb_addr),
        .ahb_trans         (ahb_trans),
        .ahb_write         (ahb_write),
        .ahb_size          (ahb_size),
        .ahb_burst         (ahb_burst),
        .ahb_prot          (ahb_prot),
        .ahb_mastlock      (ahb_mastlock),
        .ahb_wdata         (ahb_wdata),
        .ahb_ready         (ahb_ready),
        .ahb_readyout      (ahb_readyout),
        .ahb_resp          (ahb_resp),
        .ahb_rdata         (ahb_rdata)
    );

    // Misses and progress
    int    misses = 0;
    bit    verbose = 1'b0;
    string test_name = "workload";
    int    seed = 1;

    function automatic void miss(string text);
        misses++;
        if (misses <= 60)
            $display("MISS cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
        else if (misses == 61)
            $display("MISS further misses are counted but not printed");
    endfunction

    function automatic void note(string text);
        $display("bench: cycle %0d: %s", cycle, text);
    endfunction

    // Repeatable random numbers, the same in every simulator
    logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic logic [31:0] rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function automatic int rand_below(int limit);
        return (limit <= 1) ? 0 : int'(rand32() % 32'(limit));
    endfunction

    function automatic logic [127:0] rand128();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // Reference state of every association
    window_t      cands        [PORTS][256][CANDIDATES];
    int           ncand        [PORTS][256];
    bit           installed    [PORTS][256];
    bit           inst_mode    [PORTS][256];
    longint       inst_ts      [PORTS][256];
    longint       inst_te      [PORTS][256];
    logic [127:0] key_cur      [PORTS][256];
    logic [127:0] key_prev     [PORTS][256];
    logic [31:0]  next_seq     [PORTS][256];
    logic [63:0]  count_hist   [PORTS][256][HISTORY];
    int           count_index  [PORTS][256];
    int           count_first  [PORTS][256];
    int           verdicts_of  [PORTS][256];

    // Reference statistics of every entry, indexed by 256 x port + index
    logic [63:0]  stat_frames  [1024][HISTORY];
    logic [63:0]  stat_octets  [1024][HISTORY];
    int           stat_index   [1024];
    int           stat_read    [1024];
    bit           stat_known   [1024];
    bit           stat_touched [1024];
    int           recent_stat  [PORTS][16];
    int           recent_next  [PORTS];

    // Scratch lists of the window model
    window_t      alt_state    [$];
    bit           alt_pass     [$];
    logic [1:0]   alt_code     [$];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            recent_next[p] = 0;
            for (int i = 0; i < 16; i++)
                recent_stat[p][i] = -1;
            for (int a = 0; a < 256; a++) begin
                ncand[p][a] = 1;
                cands[p][a][0] = cleared_window();
                installed[p][a] = 1'b0;
                inst_mode[p][a] = 1'b0;
                inst_ts[p][a] = 0;
                inst_te[p][a] = 0;
                key_cur[p][a] = '0;
                key_prev[p][a] = '0;
                next_seq[p][a] = 32'd1;
                count_index[p][a] = 0;
                count_first[p][a] = 0;
                count_hist[p][a][0] = '0;
                verdicts_of[p][a] = 0;
            end
        end
        for (int g = 0; g < 1024; g++) begin
            stat_index[g] = 0;
            stat_read[g] = 0;
            stat_known[g] = 1'b0;
            stat_touched[g] = 1'b0;
            stat_frames[g][0] = '0;
            stat_octets[g][0] = '0;
        end
    end

    // Outcomes of one frame for one candidate state
    function automatic void add_alternative(window_t w, bit pass, logic [1:0] code);
        alt_state.push_back(w);
        alt_pass.push_back(pass);
        alt_code.push_back(code);
    endfunction

    function automatic void make_alternatives(int p, int a, window_t c, frame_t f);
        window_t    w;
        bit         pass;
        logic [1:0] code;
        bit         good_cur;
        bit         good_prev;
        bit         ended;

        alt_state.delete();
        alt_pass.delete();
        alt_code.delete();
        good_cur = ((f.hash_cur ^ f.mask) == f.icv);
        good_prev = ((f.hash_prev ^ f.mask) == f.icv);

        // Judge against the committed state when no install is near
        if (!inst_mode[p][a]) begin
            w = c;
            judge(w, f.seq, good_cur, pass, code);
            add_alternative(w, pass, code);
            return;
        end
        ended = (inst_te[p][a] != 0);

        // Stale: beat 1 came before the clear landed
        if (!c.post && (!ended || f.t_beat1 < inst_te[p][a])) begin
            w = c.cleared ? c : cleared_window();
            add_alternative(w, 1'b0, 2'd0);
        end

        // Before the clear, with old, new or mixed powers
        if (!c.cleared && !ended) begin
            w = c;
            judge(w, f.seq, good_cur, pass, code);
            add_alternative(w, pass, code);
            w = c;
            judge(w, f.seq, good_prev, pass, code);
            add_alternative(w, pass, code);
            if (f.t_done > inst_ts[p][a]) begin
                w = c;
                judge(w, f.seq, 1'b0, pass, code);
                add_alternative(w, pass, code);
            end
        end

        // After the clear, with the new powers
        if (f.t_beat1 > inst_ts[p][a]) begin
            w = c.cleared ? c : cleared_window();
            w.post = 1'b1;
            judge(w, f.seq, good_cur, pass, code);
            add_alternative(w, pass, code);
        end
    endfunction

    function automatic void push_unique(ref window_t list[$], input window_t w);
        foreach (list[i])
            if (list[i] == w)
                return;
        list.push_back(w);
    endfunction

    function automatic void store_candidates(int p, int a, window_t list[$]);
        if (list.size() > CANDIDATES)
            miss($sformatf("port %0d assoc %0d: window model holds %0d candidate states, over %0d", p, a, list.size(), CANDIDATES));
        ncand[p][a] = (list.size() > CANDIDATES) ? CANDIDATES : list.size();
        for (int i = 0; i < ncand[p][a]; i++)
            cands[p][a][i] = list[i];
    endfunction

    // Count word history, kept while the model has one state
    function automatic void record_counts(int p, int a);
        count_index[p][a]++;
        if (ncand[p][a] == 1) begin
            count_hist[p][a][count_index[p][a] % HISTORY] = count_word(cands[p][a][0]);
        end else begin
            count_first[p][a] = count_index[p][a] + 1;
        end
        if (count_first[p][a] > count_index[p][a] && ncand[p][a] == 1) begin
            count_first[p][a] = count_index[p][a];
            count_hist[p][a][count_index[p][a] % HISTORY] = count_word(cands[p][a][0]);
        end
    endfunction

    // Check one verdict against every candidate, keep the ones it fits
    function automatic bit decide(int p, frame_t f, bit got_pass, logic [1:0] got_code, output string expected);
        window_t kids[$];
        int      a;
        a = f.assoc;
        expected = "";
        for (int i = 0; i < ncand[p][a]; i++) begin
            make_alternatives(p, a, cands[p][a][i], f);
            foreach (alt_state[j]) begin
                if (expected.len() < 120)
                    expected = {expected, (expected.len() == 0) ? "" : " or ", verdict_text(alt_pass[j], alt_code[j])};
                if (alt_pass[j] == got_pass && alt_code[j] == got_code)
                    push_unique(kids, alt_state[j]);
            end
        end
        if (kids.size() == 0)
            return 1'b0;
        store_candidates(p, a, kids);
        return 1'b1;
    endfunction

    // Frames that a core reset forgot may have committed, in frame order
    int          probe_port  [$];
    int          probe_assoc [$];
    logic [31:0] probe_seq   [$];

    function automatic void forget_frames(int p, frame_t lost[$]);
        bit      seen [256];
        window_t level[$];
        window_t next[$];
        window_t all[$];
        int      a;
        for (int i = 0; i < 256; i++)
            seen[i] = 1'b0;
        foreach (lost[i]) begin
            a = lost[i].assoc;
            if (seen[a])
                continue;
            seen[a] = 1'b1;
            stat_known[p * 256 + a] = 1'b0;
            level.delete();
            all.delete();
            for (int k = 0; k < ncand[p][a]; k++) begin
                level.push_back(cands[p][a][k]);
                all.push_back(cands[p][a][k]);
            end
            foreach (lost[j]) begin
                if (lost[j].assoc != a)
                    continue;
                if (!lost[j].complete || !lost[j].has_mask)
                    break;
                probe_port.push_back(p);
                probe_assoc.push_back(a);
                probe_seq.push_back(lost[j].seq);
                next.delete();
                foreach (level[k]) begin
                    make_alternatives(p, a, level[k], lost[j]);
                    foreach (alt_state[m]) begin
                        push_unique(next, alt_state[m]);
                        push_unique(all, alt_state[m]);
                    end
                end
                level = next;
            end
            store_candidates(p, a, all);
            record_counts(p, a);
        end
    endfunction

    // Statistics events in verdict order
    function automatic void stat_event(int p, int a, int octets);
        int g;
        int i;
        g = p * 256 + a;
        recent_stat[p][recent_next[p]] = g;
        recent_next[p] = (recent_next[p] + 1) % 16;
        stat_touched[g] = 1'b1;
        i = stat_index[g];
        stat_frames[g][(i + 1) % HISTORY] = stat_frames[g][i % HISTORY] + 64'd1;
        stat_octets[g][(i + 1) % HISTORY] = stat_octets[g][i % HISTORY] + 64'(octets);
        stat_index[g] = i + 1;
    endfunction

    function automatic void stat_zero(int g);
        stat_index[g]++;
        stat_frames[g][stat_index[g] % HISTORY] = '0;
        stat_octets[g][stat_index[g] % HISTORY] = '0;
        stat_read[g] = stat_index[g];
    endfunction

    // Install bookkeeping at the INSTALL write and at the end of the install
    bit stat_ambiguous [1024];

    // Frames that a statistics entry has shown, which only an install may lower
    logic [63:0] stat_floor      [1024];
    bit          stat_installing [1024];

    initial begin
        for (int g = 0; g < 1024; g++) begin
            stat_floor[g] = '0;
            stat_installing[g] = 1'b0;
        end
    end

    function automatic void install_begins(int p, int a, logic [127:0] key);
        key_prev[p][a] = installed[p][a] ? key_cur[p][a] : key;
        key_cur[p][a] = key;
        inst_mode[p][a] = 1'b1;
        inst_ts[p][a] = cycle;
        inst_te[p][a] = 0;
        stat_ambiguous[p * 256 + a] = 1'b0;
        stat_installing[p * 256 + a] = 1'b1;
        if (!installed[p][a]) begin
            ncand[p][a] = 1;
            cands[p][a][0] = cleared_window();
        end
        for (int i = 0; i < ncand[p][a]; i++) begin
            cands[p][a][i].cleared = 1'b0;
            cands[p][a][i].post = 1'b0;
        end
    endfunction

    function automatic void install_ends(int p, int a);
        window_t list[$];
        window_t w;
        inst_te[p][a] = cycle;
        for (int i = 0; i < ncand[p][a]; i++) begin
            w = cands[p][a][i].cleared ? cands[p][a][i] : cleared_window();
            push_unique(list, w);
        end
        store_candidates(p, a, list);
        record_counts(p, a);
        installed[p][a] = 1'b1;
        next_seq[p][a] = 32'd1;
        stat_zero(p * 256 + a);
        stat_known[p * 256 + a] = !stat_ambiguous[p * 256 + a];
        stat_installing[p * 256 + a] = 1'b0;
        stat_floor[p * 256 + a] = '0;
    endfunction

    function automatic void install_not_taken(int p, int a, logic [127:0] old_key);
        key_cur[p][a] = old_key;
        key_prev[p][a] = old_key;
        inst_mode[p][a] = 1'b0;
        stat_installing[p * 256 + a] = 1'b0;
        stat_floor[p * 256 + a] = '0;
    endfunction

    function automatic void install_abandoned(int p, int a);
        installed[p][a] = 1'b0;
        inst_mode[p][a] = 1'b0;
        stat_known[p * 256 + a] = 1'b0;
        stat_installing[p * 256 + a] = 1'b0;
        stat_floor[p * 256 + a] = '0;
    endfunction

    // Frames to offer, per port
    stim_t        stim        [PORTS][$];
    logic [127:0] stim_cipher [PORTS][$];

    // Frame requests, built into beats once a cycle so that the generator exists once
    typedef struct {
        int           port;
        int           assoc;
        logic [31:0]  seq;
        bit           good;
        int           ncipher;
        logic [3:0]   last_bytes;
        int           random_lengths;
        logic [127:0] key;
        int           gap;
        int           stall_pct;
        int           icv_gap;
        bit           mask_late;
        int           mask_lag;
        int           mask_gap;
        int           expect_code;
        bit           expect_pass;
        int           expect_latency;
        bit           hold_beat1;
    } request_t;

    request_t     requests[$];
    request_t     tmpl;
    bit           tmpl_use_key = 1'b0;
    logic [127:0] tmpl_key = '0;

    // Frame template for the next pushes
    function automatic void template_defaults();
        tmpl.ncipher = 1;
        tmpl.last_bytes = 4'd0;
        tmpl.random_lengths = 0;
        tmpl.gap = 0;
        tmpl.stall_pct = 0;
        tmpl.icv_gap = 0;
        tmpl.mask_late = 1'b0;
        tmpl.mask_lag = 0;
        tmpl.mask_gap = 0;
        tmpl.expect_code = -1;
        tmpl.expect_pass = 1'b0;
        tmpl.expect_latency = -1;
        tmpl.hold_beat1 = 1'b0;
        tmpl_use_key = 1'b0;
    endfunction

    function automatic void expect_verdict(bit pass, int code);
        tmpl.expect_pass = pass;
        tmpl.expect_code = code;
    endfunction


    function automatic request_t make_request(int p, int a, logic [31:0] seq, bit good);
        request_t r;
        r = tmpl;
        r.port = p;
        r.assoc = a;
        r.seq = seq;
        r.good = good;
        r.key = tmpl_use_key ? tmpl_key : key_cur[p][a];
        return r;
    endfunction

    // Compute the ICV and queue the frame for the driver
    function automatic void store_frame(request_t r, logic [127:0] header0, logic [127:0] header1,
                                        logic [127:0] payload[$], logic [127:0] mask);
        stim_t        s;
        logic [127:0] y;
        int           octets;
        int           flip;
        int           p;
        p = r.port;
        s.assoc = 8'(r.assoc);
        s.header0 = header0;
        s.header1 = header1;
        s.ncipher = payload.size();
        s.last_bytes = r.last_bytes;
        s.mask = mask;
        s.cipher_base = stim_cipher[p].size();
        y = ghash_step('0, header0, r.key);
        y = ghash_step(y, header1, r.key);
        octets = 0;
        foreach (payload[i]) begin
            logic [3:0] bytes;
            bytes = (i == payload.size() - 1) ? r.last_bytes : 4'd0;
            stim_cipher[p].push_back(payload[i]);
            y = ghash_step(y, keep_bytes(payload[i], bytes), r.key);
            octets += beat_octets(bytes);
        end
        y = ghash_step(y, length_block(octets), r.key);
        s.icv = y ^ mask;
        if (!r.good) begin
            flip = rand_below(128);
            s.icv[flip] = ~s.icv[flip];
        end
        s.gap = r.gap;
        s.stall_pct = r.stall_pct;
        s.icv_gap = r.icv_gap;
        s.mask_late = r.mask_late;
        s.mask_lag = r.mask_lag;
        s.mask_gap = r.mask_gap;
        s.expect_code = r.expect_code;
        s.expect_pass = r.expect_pass;
        s.expect_latency = r.expect_latency;
        s.hold_beat1 = r.hold_beat1;
        stim[p].push_back(s);
    endfunction

    function automatic void build_requests();
        request_t     r;
        logic [127:0] payload[$];
        while (requests.size() > 0) begin
            r = requests.pop_front();
            if (!installed[r.port][r.assoc] && !inst_mode[r.port][r.assoc])
                miss($sformatf("bench error: port %0d assoc %0d used before its install", r.port, r.assoc));
            if (r.random_lengths > 0) begin
                r.ncipher = 1 + rand_below(r.random_lengths);
                r.last_bytes = 4'(rand_below(16));
            end
            payload.delete();
            for (int i = 0; i < r.ncipher; i++)
                payload.push_back(rand128());
            store_frame(r, rand128(), {rand32(), rand32(), rand32(), r.seq}, payload, rand128());
        end
    endfunction

    // Queue one frame with the given header, payload and mask
    function automatic void push_data(int p, int a, logic [127:0] header0, logic [127:0] header1,
                                      logic [127:0] payload[$], logic [3:0] last_bytes,
                                      logic [127:0] key, logic [127:0] mask, bit good);
        request_t r;
        build_requests();
        r = make_request(p, a, header1[31:0], good);
        r.last_bytes = last_bytes;
        r.key = key;
        store_frame(r, header0, header1, payload, mask);
    endfunction

    // Queue one frame of random contents
    function automatic void push_frame(int p, int a, logic [31:0] seq, bit good);
        requests.push_back(make_request(p, a, seq, good));
    endfunction

    // Queue the next new sequence number of an association
    function automatic void push_next(int p, int a, bit good);
        push_frame(p, a, next_seq[p][a], good);
        next_seq[p][a] = next_seq[p][a] + 32'd1;
    endfunction

    // Driver state
    int  drv_frame [PORTS];
    int  drv_beat  [PORTS];
    int  drv_wait  [PORTS];
    int  msk_frame [PORTS];
    int  msk_wait  [PORTS];
    int  drv_idle  [PORTS];
    bit  presoak = 1'b0;

    // A frame marked hold_beat1 offers nothing after beat 0 until its port is released
    bit  beat1_release [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            drv_frame[p] = 0;
            drv_beat[p] = 0;
            drv_wait[p] = -1;
            msk_frame[p] = 0;
            msk_wait[p] = -1;
            drv_idle[p] = 0;
            beat1_release[p] = 1'b0;
        end
    end

    // Monitor state
    bit     judging = 1'b0;
    bit     flush_prev   [PORTS];
    frame_t inflight     [PORTS][$];
    logic [127:0] mask_backlog [PORTS][$];
    longint mask_time    [PORTS][$];
    bit     assembling   [PORTS];
    int     asm_beat     [PORTS];
    longint last_cipher  [PORTS];
    bit     taken1       [PORTS];
    bit     taken2       [PORTS];
    logic [133:0] beat1  [PORTS];
    logic [133:0] beat2  [PORTS];
    longint beat0_count  [PORTS];
    longint verdict_count[PORTS];
    longint first_verdict[PORTS];
    longint last_verdict [PORTS];
    longint blocks_after_first [PORTS];
    int     worst_latency = -1;
    int     worst_port = 0;
    int     worst_ncipher = 0;
    longint worst_cycle = 0;
    int     latency_frames = 0;
    longint core_low_cycles = 0;
    longint flush_high_cycles [PORTS];
    longint stat_events = 0;
    longint verdict_kinds [5];

    initial begin
        for (int k = 0; k < 5; k++)
            verdict_kinds[k] = 0;
        for (int p = 0; p < PORTS; p++) begin
            flush_prev[p] = 1'b0;
            assembling[p] = 1'b0;
            asm_beat[p] = 0;
            last_cipher[p] = -10;
            taken1[p] = 1'b0;
            taken2[p] = 1'b0;
            beat1[p] = '0;
            beat2[p] = '0;
            beat0_count[p] = 0;
            verdict_count[p] = 0;
            first_verdict[p] = -1;
            last_verdict[p] = -1;
            blocks_after_first[p] = 0;
            flush_high_cycles[p] = 0;
        end
    end

    function automatic void pair_mask(int p, logic [127:0] mask, longint when);
        foreach (inflight[p][i]) begin
            if (!inflight[p][i].has_mask) begin
                inflight[p][i].has_mask = 1'b1;
                inflight[p][i].mask = mask;
                inflight[p][i].t_mask = when;
                return;
            end
        end
        mask_backlog[p].push_back(mask);
        mask_time[p].push_back(when);
    endfunction

    // Forget everything in flight when a partition enters reset
    function automatic void port_reset(int p);
        frame_t lost[$];
        lost = inflight[p];
        if (lost.size() > 0)
            note($sformatf("port %0d reset forgets %0d frames in flight", p, lost.size()));
        forget_frames(p, lost);
        inflight[p].delete();
        mask_backlog[p].delete();
        mask_time[p].delete();
        assembling[p] = 1'b0;
        asm_beat[p] = 0;
        taken1[p] = 1'b0;
        taken2[p] = 1'b0;
        for (int i = 0; i < 16; i++)
            if (recent_stat[p][i] >= 0)
                stat_known[recent_stat[p][i]] = 1'b0;
    endfunction

    // Take one beat into the frame being assembled
    function automatic void take_beat(int p);
        int     last;
        frame_t f;
        if (rx_sop[p]) begin
            if (assembling[p])
                miss($sformatf("port %0d: bench framing error, beat 0 inside a frame", p));
            f.stim_index = drv_frame[p];
            f.assoc = rx_assoc[p];
            f.header0 = rx_data[p];
            f.seq = '0;
            f.ncipher = 0;
            f.octets = 0;
            f.complete = 1'b0;
            f.has_mask = 1'b0;
            f.icv_prompt = 1'b0;
            f.t_beat0 = cycle;
            f.t_beat1 = 0;
            f.t_lastc = 0;
            f.t_done = 0;
            f.t_mask = 0;
            f.mask = '0;
            f.icv = '0;
            f.hash_cur = '0;
            f.hash_prev = '0;
            f.key_cur = '0;
            f.key_prev = '0;
            if (mask_backlog[p].size() > 0) begin
                f.has_mask = 1'b1;
                f.mask = mask_backlog[p].pop_front();
                f.t_mask = mask_time[p].pop_front();
            end
            inflight[p].push_back(f);
            assembling[p] = 1'b1;
            asm_beat[p] = 1;
            beat0_count[p]++;
            return;
        end
        if (!assembling[p])
            return;
        last = inflight[p].size() - 1;
        f = inflight[p][last];
        if (asm_beat[p] == 1) begin
            f.seq = rx_data[p][31:0];
            f.t_beat1 = cycle;
            f.key_cur = key_cur[p][f.assoc];
            f.key_prev = key_prev[p][f.assoc];
            f.hash_cur = ghash_step(ghash_step('0, f.header0, f.key_cur), rx_data[p], f.key_cur);
            if (f.key_prev == f.key_cur)
                f.hash_prev = f.hash_cur;
            else
                f.hash_prev = ghash_step(ghash_step('0, f.header0, f.key_prev), rx_data[p], f.key_prev);
        end else if (!rx_eop[p]) begin
            f.hash_cur = ghash_step(f.hash_cur, keep_bytes(rx_data[p], rx_bytes[p]), f.key_cur);
            if (f.key_prev == f.key_cur)
                f.hash_prev = f.hash_cur;
            else
                f.hash_prev = ghash_step(f.hash_prev, keep_bytes(rx_data[p], rx_bytes[p]), f.key_prev);
            f.ncipher++;
            f.octets += beat_octets(rx_bytes[p]);
            f.t_lastc = cycle;
            last_cipher[p] = cycle;
        end else begin
            f.hash_cur = ghash_step(f.hash_cur, length_block(f.octets), f.key_cur);
            if (f.key_prev == f.key_cur)
                f.hash_prev = f.hash_cur;
            else
                f.hash_prev = ghash_step(f.hash_prev, length_block(f.octets), f.key_prev);
            f.icv = rx_data[p];
            f.complete = 1'b1;
            f.t_done = cycle;
            assembling[p] = 1'b0;
        end
        asm_beat[p]++;
        inflight[p][last] = f;
    endfunction

    // Compare one verdict with the model
    function automatic void take_verdict(int p);
        frame_t f;
        string  expected;
        int     a;
        int     latency;
        stim_t  s;
        bit     decided;
        if (inflight[p].size() == 0) begin
            miss($sformatf("port %0d: verdict with no frame in flight", p));
            return;
        end
        f = inflight[p].pop_front();
        a = f.assoc;
        if (!f.complete || !f.has_mask) begin
            miss($sformatf("port %0d assoc %0d seq %0d: verdict before the frame's last beat or its mask", p, a, f.seq));
            if (f.complete == 1'b0)
                assembling[p] = 1'b0;
            return;
        end
        if (verdict_assoc[p] !== f.assoc)
            miss($sformatf("port %0d: verdict_assoc expected %0d, got %0d", p, f.assoc, verdict_assoc[p]));
        decided = decide(p, f, verdict_pass[p], verdict_code[p], expected);
        if (!decided)
            miss($sformatf("port %0d assoc %0d seq %0d (beat 0 in cycle %0d): expected %s, got %s", p, a, f.seq, f.t_beat0, expected,
                           verdict_text(verdict_pass[p], verdict_code[p])));
        if (decided && verdict_pass[p] && inst_mode[p][a] && inst_te[p][a] == 0)
            stat_ambiguous[p * 256 + a] = 1'b1;
        verdicts_of[p][a]++;
        record_counts(p, a);

        // Check the hand-worked outcome where the test gives one
        if (f.stim_index < stim[p].size()) begin
            s = stim[p][f.stim_index];
            if (s.expect_code >= 0 && (verdict_pass[p] != s.expect_pass || verdict_code[p] != 2'(s.expect_code)))
                miss($sformatf("port %0d assoc %0d seq %0d: the case expects %s, got %s", p, a, f.seq,
                               verdict_text(s.expect_pass, 2'(s.expect_code)), verdict_text(verdict_pass[p], verdict_code[p])));
        end

        // Latency from the last ciphertext beat
        if (f.t_mask < f.t_lastc && f.icv_prompt) begin
            latency = int'(cycle - f.t_lastc);
            latency_frames++;
            if (latency > worst_latency) begin
                worst_latency = latency;
                worst_port = p;
                worst_ncipher = f.ncipher;
                worst_cycle = cycle;
            end
            if (latency > VERDICT_LIMIT)
                miss($sformatf("port %0d assoc %0d seq %0d: verdict %0d cycles after the last ciphertext beat, limit %0d",
                               p, a, f.seq, latency, VERDICT_LIMIT));
        end

        // Exact latency of a frame on idle lanes, where the test gives the pass schedule's figure
        if (f.stim_index < stim[p].size() && stim[p][f.stim_index].expect_latency >= 0) begin
            if (!(f.t_mask < f.t_lastc && f.icv_prompt))
                miss($sformatf("port %0d assoc %0d seq %0d: bench error, a timed frame without its mask or a prompt ICV", p, a, f.seq));
            else if (int'(cycle - f.t_lastc) != stim[p][f.stim_index].expect_latency)
                miss($sformatf("port %0d assoc %0d seq %0d: verdict %0d cycles after the last ciphertext beat on idle lanes, the pass schedule gives %0d",
                               p, a, f.seq, int'(cycle - f.t_lastc), stim[p][f.stim_index].expect_latency));
        end

        // Throughput after the first verdict
        if (first_verdict[p] < 0)
            first_verdict[p] = cycle;
        else
            blocks_after_first[p] += 3 + f.ncipher;
        last_verdict[p] = cycle;
        verdict_count[p]++;

        verdict_kinds[verdict_pass[p] ? 4 : verdict_code[p]]++;
        if (decided && verdict_pass[p]) begin
            stat_event(p, a, f.octets);
            stat_events++;
        end
    endfunction

    // Offer the next beat and the next mask of one port
    function automatic void drive_port(int p);
        stim_t s;
        int    nbeats;
        bit    accepted;
        bit    mask_taken;
        bit    eligible;

        accepted = rx_valid[p] && rx_ready[p];
        mask_taken = mask_valid[p] && mask_ready[p];
        drv_idle[p] = accepted ? 0 : drv_idle[p] + 1;
        if (accepted) begin
            s = stim[p][drv_frame[p]];
            nbeats = s.ncipher + 3;
            drv_beat[p]++;
            if (drv_beat[p] == nbeats) begin
                drv_frame[p]++;
                drv_beat[p] = 0;
                drv_wait[p] = -1;
            end else if (drv_beat[p] == nbeats - 1) begin
                drv_wait[p] = s.icv_gap;
            end else if (s.stall_pct > 0 && rand_below(100) < s.stall_pct) begin
                drv_wait[p] = 1 + rand_below(3);
            end else begin
                drv_wait[p] = 0;
            end
        end
        if (mask_taken) begin
            msk_frame[p]++;
            msk_wait[p] = -1;
        end

        // Discard a frame begun before the reset, resume with the next one and its mask
        if (judging && verdict_flush[p] === 1'b1) begin
            if (drv_beat[p] > 0) begin
                drv_frame[p]++;
                drv_beat[p] = 0;
            end
            drv_wait[p] = -1;
            msk_frame[p] = drv_frame[p];
            msk_wait[p] = -1;
            if (!presoak || drv_frame[p] >= stim[p].size()) begin
                rx_valid[p] <= 1'b0;
                mask_valid[p] <= 1'b0;
                return;
            end
        end

        // Frame beats
        if (!rx_valid[p] || accepted || (judging && verdict_flush[p] === 1'b1)) begin
            if (drv_frame[p] < stim[p].size()) begin
                s = stim[p][drv_frame[p]];
                if (drv_wait[p] < 0)
                    drv_wait[p] = (drv_beat[p] == 0) ? s.gap : 0;
                if (drv_beat[p] == 1 && s.hold_beat1 && !beat1_release[p])
                    drv_wait[p] = 1;
                if (drv_wait[p] > 0) begin
                    drv_wait[p]--;
                    rx_valid[p] <= 1'b0;
                end else begin
                    rx_valid[p] <= 1'b1;
                    rx_sop[p] <= (drv_beat[p] == 0);
                    rx_eop[p] <= (drv_beat[p] == s.ncipher + 2);
                    rx_assoc[p] <= (drv_beat[p] == 0) ? s.assoc : 8'(rand32());
                    if (drv_beat[p] == 0) begin
                        rx_data[p] <= s.header0;
                        rx_bytes[p] <= 4'(rand32());
                    end else if (drv_beat[p] == 1) begin
                        rx_data[p] <= s.header1;
                        rx_bytes[p] <= 4'(rand32());
                    end else if (drv_beat[p] == s.ncipher + 2) begin
                        rx_data[p] <= s.icv;
                        rx_bytes[p] <= 4'(rand32());
                    end else begin
                        rx_data[p] <= stim_cipher[p][s.cipher_base + drv_beat[p] - 2];
                        rx_bytes[p] <= (drv_beat[p] == s.ncipher + 1) ? s.last_bytes : 4'd0;
                    end
                end
            end else begin
                rx_valid[p] <= 1'b0;
            end
        end

        // Tag masks, early or after the frame
        if (!mask_valid[p] || mask_taken || (judging && verdict_flush[p] === 1'b1)) begin
            eligible = 1'b0;
            if (msk_frame[p] < stim[p].size()) begin
                s = stim[p][msk_frame[p]];
                eligible = s.mask_late ? (drv_frame[p] > msk_frame[p] + s.mask_lag) : (msk_frame[p] <= drv_frame[p] + 1);

                // Release a lagging mask once the ingress has stopped, because the partition may wait for it
                if (s.mask_late && (drv_idle[p] >= 16 || drv_frame[p] >= stim[p].size()))
                    eligible = eligible || (drv_frame[p] > msk_frame[p]) || (drv_frame[p] == msk_frame[p] && drv_beat[p] > 0);
            end
            if (eligible) begin
                if (msk_wait[p] < 0)
                    msk_wait[p] = s.mask_gap;
                if (msk_wait[p] > 0) begin
                    msk_wait[p]--;
                    mask_valid[p] <= 1'b0;
                end else begin
                    mask_valid[p] <= 1'b1;
                    mask_data[p] <= s.mask;
                end
            end else begin
                mask_valid[p] <= 1'b0;
            end
        end
    endfunction

    // Check one port in one core cycle
    function automatic void monitor_port(int p);
        logic [133:0] beat;
        bit           taken;

        if ($isunknown({verdict_flush[p], rx_ready[p], mask_ready[p], tx_valid[p], verdict_valid[p]})) begin
            miss($sformatf("port %0d: control output unknown (flush %b rx_ready %b mask_ready %b tx_valid %b verdict_valid %b)",
                           p, verdict_flush[p], rx_ready[p], mask_ready[p], tx_valid[p], verdict_valid[p]));
            return;
        end

        // Reset: nothing is taken or sent
        if (verdict_flush[p]) begin
            flush_high_cycles[p]++;
            if (rx_ready[p] || mask_ready[p] || tx_valid[p] || verdict_valid[p])
                miss($sformatf("port %0d: rx_ready %b mask_ready %b tx_valid %b verdict_valid %b while verdict_flush is high",
                               p, rx_ready[p], mask_ready[p], tx_valid[p], verdict_valid[p]));
            if (!flush_prev[p])
                port_reset(p);
            flush_prev[p] = 1'b1;
            return;
        end
        flush_prev[p] = 1'b0;
        flush_high_cycles[p] = 0;

        // Egress: every beat 2 cycles after it was taken
        if (tx_valid[p] !== taken2[p])
            miss($sformatf("port %0d: tx_valid %b, expected %b", p, tx_valid[p], taken2[p]));
        else if (taken2[p] && {tx_data[p], tx_sop[p], tx_eop[p], tx_bytes[p]} !== beat2[p])
            miss($sformatf("port %0d: tx beat %h sop %b eop %b bytes %0d, expected %h sop %b eop %b bytes %0d", p,
                           tx_data[p], tx_sop[p], tx_eop[p], tx_bytes[p], beat2[p][133:6], beat2[p][5], beat2[p][4], beat2[p][3:0]));

        // Ingress beat, with the ICV offered right after the last ciphertext beat
        taken = rx_valid[p] && rx_ready[p];
        beat = {rx_data[p], rx_sop[p], rx_eop[p], rx_bytes[p]};
        if (last_cipher[p] == cycle - 1 && rx_valid[p] && rx_eop[p] && inflight[p].size() > 0)
            inflight[p][inflight[p].size() - 1].icv_prompt = 1'b1;
        if (taken)
            take_beat(p);
        taken2[p] = taken1[p];
        beat2[p] = beat1[p];
        taken1[p] = taken;
        beat1[p] = beat;

        // Tag mask
        if (mask_valid[p] && mask_ready[p])
            pair_mask(p, mask_data[p], cycle);

        // Verdict
        if (verdict_valid[p])
            take_verdict(p);
    endfunction

    // A variable bound keeps the simulator from building four copies of each port check
    int port_count = PORTS;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (core_rst_n === 1'b0)
            core_low_cycles++;
        else
            core_low_cycles = 0;
        if (judging) begin
            for (int p = 0; p < port_count; p++) begin
                monitor_port(p);
                if (core_low_cycles > CORE_RESET_CYCLES && verdict_flush[p] !== 1'b1)
                    miss($sformatf("port %0d: verdict_flush low %0d cycles into a core reset", p, core_low_cycles));
                if (flush_high_cycles[p] > 64 && core_rst_n === 1'b1 && core_low_cycles == 0)
                    miss($sformatf("port %0d: verdict_flush still high %0d cycles", p, flush_high_cycles[p]));
            end
        end
        build_requests();
        for (int p = 0; p < port_count; p++)
            drive_port(p);
    end

    // AHB-Lite master
    bit     ahb_busy = 1'b0;
    bit     ahb_waited = 1'b0;
    bit     ahb_judging = 1'b0;
    logic   prev_readyout = 1'b1;
    logic   prev_resp = 1'b0;
    int     ahb_worst_wait = 0;

    // Allow the fabric reset four edges to reach the slave's outputs through its synchronizer, retiming flops and output register
    localparam int FABRIC_RESET_REACH = 4;
    int fabric_low_cycles = 0;

    always @(posedge fabric_clk) begin
        fabric_cycle = fabric_cycle + 1;
        fabric_low_cycles = (fabric_rst_n === 1'b0) ? fabric_low_cycles + 1 : 0;
        if (verbose && fabric_low_cycles > 0)
            note($sformatf("fabric reset cycle %0d: readyout %b resp %b", fabric_low_cycles, ahb_readyout, ahb_resp));
        if (ahb_judging) begin
            if ($isunknown({ahb_readyout, ahb_resp}))
                miss($sformatf("AHB: readyout %b resp %b unknown", ahb_readyout, ahb_resp));
            else if (fabric_low_cycles > FABRIC_RESET_REACH && !(ahb_readyout && !ahb_resp))
                miss($sformatf("AHB: readyout %b resp %b during the fabric reset", ahb_readyout, ahb_resp));
            else if (ahb_resp && ahb_readyout && !(prev_resp && !prev_readyout))
                miss("AHB: ERROR response without its first cycle");
            else if (prev_resp && !prev_readyout && !(ahb_resp && ahb_readyout))
                miss("AHB: first ERROR cycle not followed by the second");
            else if (!ahb_busy && fabric_rst_n === 1'b1 && !(prev_resp && !prev_readyout) && !(ahb_readyout && !ahb_resp))
                miss($sformatf("AHB: readyout %b resp %b with no transfer", ahb_readyout, ahb_resp));
        end
        prev_readyout = ahb_readyout;
        prev_resp = ahb_resp;
    end

    // One transfer; called just after a rising edge of fabric_clk
    task automatic ahb_access_body(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int status);
        int waits;
        rdata = '0;
        status = AHB_ABORTED;
        ahb_waited = 1'b0;
        ahb_sel <= 1'b1;
        ahb_trans <= 2'b10;
        ahb_addr <= addr;
        ahb_write <= write;
        ahb_size <= size;
        ahb_burst <= 3'(rand32());
        ahb_prot <= 4'(rand32());
        ahb_mastlock <= 1'b0;

        // Address phase
        @(posedge fabric_clk);
        if (fabric_rst_n !== 1'b1) begin
            ahb_sel <= 1'b0;
            ahb_trans <= 2'b00;
            return;
        end
        ahb_busy = 1'b1;
        if (verbose)
            note($sformatf("AHB %s %h address phase taken, readyout %b", write ? "write" : "read", addr, ahb_readyout));
        ahb_sel <= 1'b0;
        ahb_trans <= 2'b00;
        ahb_wdata <= write ? wdata : 32'(rand32());

        // Data phase
        waits = 0;
        forever begin
            @(posedge fabric_clk);
            if (fabric_rst_n !== 1'b1) begin
                ahb_busy = 1'b0;
                return;
            end
            if (ahb_readyout === 1'b1)
                break;
            ahb_waited = 1'b1;
            waits++;
            if (waits > 4000) begin
                miss($sformatf("AHB: transfer at %h held for %0d cycles", addr, waits));
                ahb_busy = 1'b0;
                return;
            end
        end
        if (waits > ahb_worst_wait)
            ahb_worst_wait = waits;
        rdata = ahb_rdata;
        status = (ahb_resp === 1'b1) ? AHB_ERROR : AHB_OKAY;
        if (verbose)
            note($sformatf("AHB %s %h data %h status %0d after %0d waits", write ? "write" : "read", addr, write ? wdata : rdata, status, waits));
        ahb_busy = 1'b0;
    endtask

    task automatic fabric_sync();
        @(posedge fabric_clk);
    endtask

    task automatic core_wait(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    function automatic logic [15:0] counts_addr(int p, int a);
        return ADDR_COUNTS + 16'(8 * (256 * p + a));
    endfunction

    function automatic logic [15:0] stats_addr(int p, int a);
        return ADDR_STATS + 16'(16 * (256 * p + a));
    endfunction

    // Plain transfers inside the agent's commands
    task automatic body_read(input logic [15:0] addr, output logic [31:0] rdata, output int status);
        ahb_access_body(1'b0, addr, '0, 3'd2, rdata, status);
    endtask

    task automatic body_write(input logic [15:0] addr, input logic [31:0] wdata, output int status);
        logic [31:0] unused;
        ahb_access_body(1'b1, addr, wdata, 3'd2, unused, status);
    endtask

    task automatic body_read_okay(input logic [15:0] addr, output logic [31:0] rdata);
        int status;
        body_read(addr, rdata, status);
        if (status != AHB_OKAY)
            miss($sformatf("AHB: read of %h ended with status %0d", addr, status));
    endtask

    task automatic body_write_expect(input logic [15:0] addr, input logic [31:0] wdata, input int want);
        int status;
        body_write(addr, wdata, status);
        if (status != want)
            miss($sformatf("AHB: write of %h to %h ended with status %0d, expected %0d", wdata, addr, status, want));
    endtask

    // Install a hash subkey and wait for the install to end
    longint install_cycles = 0;
    int     installs_done = 0;
    event   install_written;

    task automatic wait_install_idle_body();
        logic [31:0] status_word;
        int          polls;
        polls = 0;
        forever begin
            body_read_okay(ADDR_STATUS, status_word);
            if (!status_word[1])
                break;
            polls++;
            if (polls > 2000) begin
                miss("STATUS: install busy for 2000 reads");
                break;
            end
        end
    endtask

    task automatic install_body(int p, int a, logic [127:0] key);
        logic [31:0] status_word;
        int          status;
        longint      start;
        wait_install_idle_body();
        for (int i = 0; i < 4; i++)
            body_write_expect(ADDR_KEY + 16'(4 * i), key[127 - 32 * i -: 32], AHB_OKAY);
        start = cycle;
        install_begins(p, a, key);
        -> install_written;
        body_write(ADDR_INSTALL, {22'd0, 2'(p), 8'(a)}, status);
        if (status != AHB_OKAY) begin
            miss($sformatf("INSTALL of port %0d assoc %0d ended with status %0d", p, a, status));
            install_abandoned(p, a);
            return;
        end
        forever begin
            body_read_okay(ADDR_STATUS, status_word);
            if (!status_word[1])
                break;
            if (cycle - start > 20000) begin
                miss("STATUS: install busy for 20000 cycles");
                break;
            end
        end
        if (status_word[2]) begin
            miss($sformatf("STATUS: install of port %0d assoc %0d ended in error", p, a));
            install_abandoned(p, a);
            return;
        end
        install_ends(p, a);
        install_cycles = cycle - start;
        installs_done++;
    endtask

    // Count and statistics reads
    task automatic check_counts_body(int p, int a, bit racy);
        logic [31:0] highest;
        logic [31:0] second;
        logic [63:0] word;
        int          status;
        window_t     list[$];
        bit          found;
        int          lo;
        int          hi;
        lo = count_index[p][a];
        body_read(counts_addr(p, a), highest, status);
        if (status != AHB_OKAY) begin
            miss($sformatf("COUNTS port %0d assoc %0d: word 0 status %0d", p, a, status));
            return;
        end
        body_read(counts_addr(p, a) + 16'd4, second, status);
        if (status != AHB_OKAY) begin
            miss($sformatf("COUNTS port %0d assoc %0d: word 1 status %0d", p, a, status));
            return;
        end
        word = {highest, second};
        hi = count_index[p][a];
        if (racy) begin
            if (ncand[p][a] != 1 || count_first[p][a] > lo || hi - lo >= HISTORY) begin
                miss($sformatf("COUNTS port %0d assoc %0d: bench error, a racing read with an uncertain model", p, a));
                return;
            end
            found = 1'b0;
            for (int i = lo; i <= hi; i++)
                if (count_hist[p][a][i % HISTORY] == word)
                    found = 1'b1;
            if (!found)
                miss($sformatf("COUNTS port %0d assoc %0d: read %h, not a state between verdicts %0d and %0d (now %h)",
                               p, a, word, lo, hi, count_word(cands[p][a][0])));
            return;
        end
        if (lo != hi)
            miss($sformatf("COUNTS port %0d assoc %0d: bench error, verdicts arrived during a quiet read", p, a));
        for (int i = 0; i < ncand[p][a]; i++)
            if (count_word(cands[p][a][i]) == word)
                push_unique(list, cands[p][a][i]);
        if (list.size() == 0) begin
            miss($sformatf("COUNTS port %0d assoc %0d: read T %h failures %0d drops %0d, expected %h%s", p, a,
                           highest, second[31:16], second[15:0], count_word(cands[p][a][0]),
                           (ncand[p][a] > 1) ? " or another candidate" : ""));
            return;
        end
        store_candidates(p, a, list);
        record_counts(p, a);
    endtask

    task automatic check_stats_body(int p, int a, bit final_read);
        logic [31:0] words[4];
        logic [63:0] frames;
        logic [63:0] octets;
        int          status;
        int          g;
        bit          found;
        g = p * 256 + a;
        for (int i = 0; i < 4; i++) begin
            body_read(stats_addr(p, a) + 16'(4 * i), words[i], status);
            if (status != AHB_OKAY) begin
                miss($sformatf("STATS port %0d assoc %0d: word %0d status %0d", p, a, i, status));
                return;
            end
        end
        frames = {words[1], words[0]};
        octets = {words[3], words[2]};

        // Check the floor even where a reset left the entry unknown, because memories keep their contents
        if (!stat_installing[g]) begin
            if (frames < stat_floor[g])
                miss($sformatf("STATS port %0d assoc %0d: read %0d frames, fewer than the %0d read before without an install", p, a,
                               frames, stat_floor[g]));
            else
                stat_floor[g] = frames;
        end
        if (!stat_known[g])
            return;
        if (final_read) begin
            if (frames != stat_frames[g][stat_index[g] % HISTORY] || octets != stat_octets[g][stat_index[g] % HISTORY])
                miss($sformatf("STATS port %0d assoc %0d: read %0d frames %0d octets, expected %0d and %0d", p, a, frames, octets,
                               stat_frames[g][stat_index[g] % HISTORY], stat_octets[g][stat_index[g] % HISTORY]));
            stat_read[g] = stat_index[g];
            return;
        end
        found = 1'b0;
        for (int i = stat_read[g]; i <= stat_index[g]; i++) begin
            if (stat_index[g] - i < HISTORY && stat_frames[g][i % HISTORY] == frames && stat_octets[g][i % HISTORY] == octets) begin
                found = 1'b1;
                stat_read[g] = i;
                break;
            end
        end
        if (!found)
            miss($sformatf("STATS port %0d assoc %0d: read %0d frames %0d octets, not a state between events %0d and %0d", p, a,
                           frames, octets, stat_read[g], stat_index[g]));
    endtask

    // Wait until every queued frame has its verdict
    function automatic bit port_idle(int p);
        return drv_frame[p] >= stim[p].size() && inflight[p].size() == 0;
    endfunction

    function automatic bit all_idle();
        if (requests.size() > 0)
            return 1'b0;
        for (int p = 0; p < port_count; p++)
            if (!port_idle(p))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void report_busy(int limit);
        for (int p = 0; p < port_count; p++)
            if (!port_idle(p))
                miss($sformatf("port %0d: %0d frames not offered and %0d without a verdict after %0d cycles", p,
                               stim[p].size() - drv_frame[p], inflight[p].size(), limit));
    endfunction

    task automatic drain(int limit);
        int waited;
        waited = 0;
        while (!all_idle()) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                report_busy(limit);
                break;
            end
        end
        core_wait(4);
    endtask

    // Resets
    task automatic core_reset(int cycles);
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        core_wait(cycles);
        core_rst_n <= 1'b1;
    endtask

    task automatic wait_flush_low();
        int waited;
        waited = 0;
        while (verdict_flush[0] !== 1'b0 || verdict_flush[1] !== 1'b0 || verdict_flush[2] !== 1'b0 || verdict_flush[3] !== 1'b0) begin
            @(posedge core_clk);
            waited++;
            if (waited > 200) begin
                miss("verdict_flush still high 200 cycles after the core reset");
                break;
            end
        end
    endtask

    task automatic wait_core_status_body(bit value);
        logic [31:0] word;
        int          reads;
        reads = 0;
        forever begin
            body_read_okay(ADDR_STATUS, word);
            if (word[0] == value)
                break;
            reads++;
            if (reads > 100) begin
                miss($sformatf("STATUS bit 0 not %0d after 100 reads", value));
                break;
            end
        end
    endtask

    // Register agent: one process carries out every AHB command, so that each command body is built once
    localparam int CMD_ACCESS = 0;
    localparam int CMD_INSTALL = 1;
    localparam int CMD_COUNTS = 2;
    localparam int CMD_STATS = 3;
    localparam int CMD_INSTALL_IDLE = 4;
    localparam int CMD_CORE_STATUS = 5;

    int           cmd_kind = 0;
    int           cmd_port = 0;
    int           cmd_assoc = 0;
    logic [127:0] cmd_key = '0;
    logic [15:0]  cmd_addr = '0;
    logic [31:0]  cmd_wdata = '0;
    logic [2:0]   cmd_size = 3'd2;
    bit           cmd_write = 1'b0;
    bit           cmd_flag = 1'b0;
    bit           cmd_aligned = 1'b0;
    logic [31:0]  cmd_rdata = '0;
    int           cmd_status = 0;
    int           cmd_issued = 0;
    int           cmd_completed = 0;
    bit           agent_busy = 1'b0;
    event         cmd_start;
    event         cmd_end;

    task automatic agent(int kind, int p, int a, logic [127:0] key, logic [15:0] addr, logic [31:0] wdata,
                         logic [2:0] size, bit write, bit flag, bit aligned, output logic [31:0] rdata, output int status);
        while (agent_busy)
            @(posedge fabric_clk);
        agent_busy = 1'b1;
        cmd_kind = kind;
        cmd_port = p;
        cmd_assoc = a;
        cmd_key = key;
        cmd_addr = addr;
        cmd_wdata = wdata;
        cmd_size = size;
        cmd_write = write;
        cmd_flag = flag;
        cmd_aligned = aligned;
        cmd_issued++;
        -> cmd_start;
        while (cmd_completed != cmd_issued)
            @(cmd_end);
        rdata = cmd_rdata;
        status = cmd_status;
        agent_busy = 1'b0;
    endtask

    initial begin : ahb_agent
        forever begin
            while (cmd_issued == cmd_completed)
                @(cmd_start);
            if (!cmd_aligned)
                @(posedge fabric_clk);
            case (cmd_kind)
                CMD_ACCESS: ahb_access_body(cmd_write, cmd_addr, cmd_wdata, cmd_size, cmd_rdata, cmd_status);
                CMD_INSTALL: install_body(cmd_port, cmd_assoc, cmd_key);
                CMD_COUNTS: check_counts_body(cmd_port, cmd_assoc, cmd_flag);
                CMD_STATS: check_stats_body(cmd_port, cmd_assoc, cmd_flag);
                CMD_INSTALL_IDLE: wait_install_idle_body();
                default: wait_core_status_body(cmd_flag);
            endcase
            cmd_completed++;
            -> cmd_end;
        end
    end

    // Commands as the tests use them
    task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int status);
        agent(CMD_ACCESS, 0, 0, '0, addr, wdata, size, write, 1'b0, 1'b0, rdata, status);
    endtask

    task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output int status);
        agent(CMD_ACCESS, 0, 0, '0, addr, '0, 3'd2, 1'b0, 1'b0, 1'b0, rdata, status);
    endtask

    task automatic ahb_read_now(input logic [15:0] addr, output logic [31:0] rdata, output int status);
        agent(CMD_ACCESS, 0, 0, '0, addr, '0, 3'd2, 1'b0, 1'b0, 1'b1, rdata, status);
    endtask

    task automatic ahb_write_word(input logic [15:0] addr, input logic [31:0] wdata, output int status);
        logic [31:0] unused;
        agent(CMD_ACCESS, 0, 0, '0, addr, wdata, 3'd2, 1'b1, 1'b0, 1'b0, unused, status);
    endtask

    task automatic read_expect_okay(input logic [15:0] addr, output logic [31:0] rdata);
        int status;
        ahb_read(addr, rdata, status);
        if (status != AHB_OKAY)
            miss($sformatf("AHB: read of %h ended with status %0d", addr, status));
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] wdata, input int want);
        int status;
        ahb_write_word(addr, wdata, status);
        if (status != want)
            miss($sformatf("AHB: write of %h to %h ended with status %0d, expected %0d", wdata, addr, status, want));
    endtask

    task automatic install(int p, int a, logic [127:0] key);
        logic [31:0] unused;
        int          status;
        agent(CMD_INSTALL, p, a, key, '0, '0, 3'd2, 1'b0, 1'b0, 1'b0, unused, status);
    endtask

    task automatic install_new(int p, int a);
        install(p, a, rand128());
    endtask

    task automatic check_counts(int p, int a, bit racy);
        logic [31:0] unused;
        int          status;
        agent(CMD_COUNTS, p, a, '0, '0, '0, 3'd2, 1'b0, racy, 1'b0, unused, status);
    endtask

    task automatic check_stats(int p, int a, bit final_read);
        logic [31:0] unused;
        int          status;
        agent(CMD_STATS, p, a, '0, '0, '0, 3'd2, 1'b0, final_read, 1'b0, unused, status);
    endtask

    task automatic wait_install_idle();
        logic [31:0] unused;
        int          status;
        agent(CMD_INSTALL_IDLE, 0, 0, '0, '0, '0, 3'd2, 1'b0, 1'b0, 1'b0, unused, status);
    endtask

    task automatic wait_core_status(bit value);
        logic [31:0] unused;
        int          status;
        agent(CMD_CORE_STATUS, 0, 0, '0, '0, '0, 3'd2, 1'b0, value, 1'b0, unused, status);
    endtask

    task automatic fabric_reset(int cycles);
        @(posedge fabric_clk);
        fabric_rst_n <= 1'b0;
        repeat (cycles) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
    endtask

    // Assert the fabric reset at once, between clock edges, as an asynchronous reset may be
    task automatic fabric_reset_now(int cycles);
        fabric_rst_n = 1'b0;
        repeat (cycles) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
    endtask

    // The slave leaves reset through its synchronizer and retiming flops, and ignores transfers until then
    task automatic fabric_settle();
        repeat (FABRIC_RESET_SETTLE) @(posedge fabric_clk);
    endtask

    // Power-up: both resets from the first edge, at their minimum length
    task automatic power_up();
        fork
            begin
                core_wait(CORE_RESET_CYCLES + 4);
                core_rst_n <= 1'b1;
            end
            begin
                repeat (FABRIC_RESET_CYCLES + 2) @(posedge fabric_clk);
                fabric_rst_n <= 1'b1;
                fabric_settle();
            end
            begin
                core_wait(CORE_RESET_CYCLES);
                judging = 1'b1;
            end
        join
        repeat (4) @(posedge fabric_clk);
        ahb_judging = 1'b1;
        wait_flush_low();
        fabric_sync();
        wait_core_status(1'b0);
    endtask

    // Hand-worked count word of a quiet association
    task automatic expect_counts(int p, int a, logic [63:0] want);
        check_counts(p, a, 1'b0);
        if (ncand[p][a] == 1 && count_word(cands[p][a][0]) != want)
            miss($sformatf("COUNTS port %0d assoc %0d: the case expects %h, the model holds %h", p, a, want, count_word(cands[p][a][0])));
    endtask

    // Hand-worked statistics entry of a quiet association
    task automatic expect_stats(int p, int a, logic [63:0] frames, logic [63:0] octets);
        int g;
        g = p * 256 + a;
        if (!stat_known[g])
            miss($sformatf("STATS port %0d assoc %0d: bench error, the case reads an entry that the model does not know", p, a));
        check_stats(p, a, 1'b1);
        if (stat_frames[g][stat_index[g] % HISTORY] != frames || stat_octets[g][stat_index[g] % HISTORY] != octets)
            miss($sformatf("STATS port %0d assoc %0d: the case expects %0d frames %0d octets, the model holds %0d and %0d", p, a,
                           frames, octets, stat_frames[g][stat_index[g] % HISTORY], stat_octets[g][stat_index[g] % HISTORY]));
    endtask

    task automatic final_checks(int p, int a);
        check_counts(p, a, 1'b0);
        check_stats(p, a, 1'b1);
    endtask

    // Every association in use, quiet at the end
    bit used [PORTS][256];

    task automatic check_all_used();
        core_wait(200);
        for (int p = 0; p < PORTS; p++)
            for (int a = 0; a < 256; a++)
                if (used[p][a] && installed[p][a])
                    final_checks(p, a);
    endtask

    task automatic install_used(int p, int a);
        install_new(p, a);
        used[p][a] = 1'b1;
    endtask

    // Power virus
    task automatic test_workload();
        int frames;
        int rounds;
        bit traffic_done;
        frames = 500;
        void'($value$plusargs("frames=%d", frames));
        for (int a = 0; a < 8; a++) begin
            for (int p = 0; p < PORTS; p++)
                install_used(p, a);
        end
        note($sformatf("installs took %0d cycles each", install_cycles));
        template_defaults();
        for (int n = 0; n < frames; n++) begin
            for (int p = 0; p < PORTS; p++)
                push_next(p, n % 8, 1'b1);
        end
        traffic_done = 1'b0;
        rounds = 0;
        fork
            begin
                drain(frames * 40);
                traffic_done = 1'b1;
            end
            begin
                // Keep the install engine and the statistics banks busy
                while (!traffic_done) begin
                    int p;
                    int a;
                    p = rounds % PORTS;
                    a = (rounds / PORTS) % 8;
                    install_new(p, 128 + rounds % 64);
                    if (traffic_done)
                        break;
                    check_stats(p, a, 1'b0);
                    check_counts((p + 1) % PORTS, a, 1'b1);
                    rounds++;
                end
            end
        join
        note($sformatf("traffic done after %0d AHB rounds", rounds));
        check_all_used();
    endtask

    // Bench GHASH against "The Galois/Counter Mode of Operation (GCM)", Appendix B
    function automatic void check_kat(string name, logic [127:0] h, logic [127:0] blocks[$], int aad_bits, int text_bits,
                                      logic [127:0] want);
        logic [127:0] y;
        y = '0;
        foreach (blocks[i])
            y = ghash_step(y, blocks[i], h);
        y = ghash_step(y, {64'(aad_bits), 64'(text_bits)}, h);
        if (y !== want)
            miss($sformatf("bench GHASH of %s is %h, the known answer is %h", name, y, want));
        else
            note($sformatf("bench GHASH of %s matches the known answer", name));
    endfunction

    localparam logic [127:0] KAT_H12 = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    localparam logic [127:0] KAT_H34 = 128'hb83b533708bf535d0aa6e52980d53b78;
    localparam logic [127:0] KAT_EY0_12 = 128'h58e2fccefa7e3061367f1d57a4e7455a;
    localparam logic [127:0] KAT_EY0_34 = 128'h3247184b3c4f69a44dbcd22887bbb418;
    localparam logic [511:0] KAT_C3 = {128'h42831ec2217774244b7221b784d0d49c, 128'he3aa212f2c02a4e035c17e2329aca12e,
                                       128'h21d514b25466931c7d8f6a5aac84aa05, 128'h1ba30b396a0aac973d58e091473f5985};

    task automatic test_frames();
        logic [127:0] blocks[$];
        logic [127:0] payload[$];
        logic [127:0] junk;
        int           p;

        // Test cases 2 to 4
        blocks.delete();
        blocks.push_back(128'h0388dace60b6a392f328c2b971b2fe78);
        check_kat("test case 2", KAT_H12, blocks, 0, 128, 128'hf38cbb1ad69223dcc3457ae5b6b0f885);
        blocks.delete();
        for (int i = 0; i < 4; i++) begin
            blocks.push_back(KAT_C3[511 - 128 * i -: 128]);
        end
        check_kat("test case 3", KAT_H34, blocks, 0, 512, 128'h7f1b32b81b820d02614f8895ac1d4eac);
        blocks.delete();
        blocks.push_back(128'hfeedfacedeadbeeffeedfacedeadbeef);
        blocks.push_back(128'habaddad2000000000000000000000000);
        for (int i = 0; i < 3; i++) begin
            blocks.push_back(KAT_C3[511 - 128 * i -: 128]);
        end
        blocks.push_back({KAT_C3[127:32], 32'd0});
        check_kat("test case 4", KAT_H34, blocks, 160, 480, 128'h698e57f70e6ecc7fd9463b7260a9ae5f);

        // Frames built on the known-answer subkeys, ciphertexts and masks
        for (p = 0; p < PORTS; p++) begin
            for (int a = 1; a <= 4; a++)
                install_used(p, a);
        end
        install(0, 10, KAT_H12);
        install(1, 10, KAT_H34);
        install(2, 10, KAT_H34);
        install(3, 10, KAT_H12);
        for (p = 0; p < PORTS; p++) begin
            used[p][10] = 1'b1;
        end
        template_defaults();
        expect_verdict(1'b1, 0);
        payload.delete();
        payload.push_back(128'h0388dace60b6a392f328c2b971b2fe78);
        push_data(0, 10, '0, 128'd1, payload, 4'd0, KAT_H12, KAT_EY0_12, 1'b1);
        push_data(3, 10, '0, 128'd1, payload, 4'd0, KAT_H12, KAT_EY0_12, 1'b1);
        payload.delete();
        for (int i = 0; i < 4; i++) begin
            payload.push_back(KAT_C3[511 - 128 * i -: 128]);
        end
        push_data(1, 10, '0, 128'd1, payload, 4'd0, KAT_H34, KAT_EY0_34, 1'b1);

        // Test case 4's 60-byte ciphertext, with junk past the valid bytes
        payload[3] = {KAT_C3[127:32], 32'hdead_beef};
        push_data(2, 10, 128'hfeedfacedeadbeeffeedfacedeadbeef, {32'habaddad2, 64'd0, 32'd1}, payload, 4'd12, KAT_H34, KAT_EY0_34, 1'b1);
        expect_verdict(1'b0, 1);
        push_data(2, 10, 128'hfeedfacedeadbeeffeedfacedeadbeef, {32'habaddad2, 64'd0, 32'd2}, payload, 4'd12, KAT_H34, KAT_EY0_34, 1'b0);
        drain(2000);

        // Every length from 1 to 9 ciphertext beats and every byte count
        template_defaults();
        expect_verdict(1'b1, 0);
        for (int n = 1; n <= 9; n++) begin
            for (int b = 0; b < 16; b++) begin
                p = (n * 16 + b) % PORTS;
                tmpl.ncipher = n;
                tmpl.last_bytes = 4'(b);
                push_next(p, 1 + b % 4, 1'b1);
            end
        end
        drain(20000);

        // The same lengths with stalls, held ICVs and masks three frames late
        template_defaults();
        for (int n = 1; n <= 9; n++) begin
            for (int b = 0; b < 16; b += 3) begin
                p = (n + b) % PORTS;
                tmpl.ncipher = n;
                tmpl.last_bytes = 4'(b);
                tmpl.stall_pct = 40;
                tmpl.icv_gap = b % 3;
                tmpl.mask_late = 1'b1;
                tmpl.mask_lag = 3;
                push_next(p, 1 + n % 4, (b % 5) != 4);
            end
        end
        drain(20000);

        // Masks ten frames late, so that frames wait for them until the partition holds its ingress
        template_defaults();
        for (int i = 0; i < 24; i++) begin
            for (p = 0; p < PORTS; p++) begin
                tmpl.ncipher = (p == 3 && i % 2 == 0) ? 2 : 1;
                tmpl.mask_late = 1'b1;
                tmpl.mask_lag = 10;
                push_next(p, 1 + i % 4, (i % 7) != 3);
            end
        end
        drain(20000);

        // Back-to-back minimum frames of one association, then replays of them
        template_defaults();
        expect_verdict(1'b1, 0);
        for (int i = 0; i < 32; i++) begin
            push_next(0, 2, 1'b1);
        end
        expect_verdict(1'b0, 2);
        for (int i = 0; i < 8; i++) begin
            push_frame(0, 2, next_seq[0][2] - 32'd1 - 32'(i), 1'b1);
        end
        expect_verdict(1'b1, 0);
        for (int i = 0; i < 32; i++) begin
            push_next(1, 3, 1'b1);
        end
        drain(4000);

        // Six-ciphertext-beat frames at full rate, so the partition holds its ingress
        template_defaults();
        tmpl.ncipher = 6;
        for (int i = 0; i < 40; i++) begin
            for (p = 0; p < PORTS; p++)
                push_next(p, 1 + (i % 2), 1'b1);
        end
        fork
            drain(20000);
            for (int i = 0; i < 6; i++) begin
                check_counts(i % PORTS, 3, 1'b1);
            end
        join

        // Tag failures, late masks, late ICV beats and stalls
        template_defaults();
        for (int i = 0; i < 120; i++) begin
            p = i % PORTS;
            tmpl.random_lengths = 5;
            tmpl.mask_late = (i % 3 == 0);
            tmpl.mask_gap = rand_below(6);
            tmpl.icv_gap = (i % 5 == 0) ? rand_below(5) : 0;
            tmpl.stall_pct = (i % 4 == 1) ? 30 : 0;
            tmpl.gap = rand_below(3);
            push_next(p, 1 + rand_below(4), (i % 4) != 2);
        end
        drain(40000);

        // Hold the ICV back 12 cycles, so that a last group of one or three blocks starts on idle lanes
        template_defaults();
        expect_verdict(1'b1, 0);
        for (int i = 0; i < 8; i++) begin
            for (p = 0; p < PORTS; p++) begin
                tmpl.ncipher = 2 * (1 + i % 4);
                tmpl.last_bytes = 4'(rand_below(16));
                tmpl.icv_gap = 12;
                push_next(p, 1 + i % 4, 1'b1);
            end
        end
        drain(20000);

        // Send forged frames with masks ten frames late, so that tag results wait for the commit in every table entry
        template_defaults();
        expect_verdict(1'b0, 1);
        for (int i = 0; i < 24; i++) begin
            for (p = 0; p < PORTS; p++) begin
                tmpl.mask_late = 1'b1;
                tmpl.mask_lag = 10;
                push_next(p, 1 + i % 4, 1'b0);
            end
        end
        drain(20000);

        // Time minimum frames on idle lanes against the pass schedule
        template_defaults();
        expect_verdict(1'b1, 0);
        for (int i = 0; i < 4; i++) begin
            for (p = 0; p < PORTS; p++) begin
                tmpl.gap = 40;
                tmpl.expect_latency = IDLE_MINIMUM_LATENCY;
                push_next(p, 1 + i, 1'b1);
            end
        end
        drain(4000);
        check_all_used();
    endtask

    // Window edges with hand-worked outcomes
    task automatic window_case_edges(int p, int a);
        int frame_gap;
        frame_gap = (p % 2 == 0) ? 0 : 24;
        template_defaults();
        tmpl.gap = frame_gap;
        expect_verdict(1'b0, 2); push_frame(p, a, 32'd0, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd200, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd73, 1'b1);
        expect_verdict(1'b0, 2); push_frame(p, a, 32'd73, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'd72, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'd71, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd199, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd201, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'd73, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd74, 1'b1);
        expect_verdict(1'b0, 1); push_frame(p, a, 32'd200, 1'b0);
        expect_verdict(1'b0, 2); push_frame(p, a, 32'd200, 1'b1);
    endtask

    task automatic window_case_top(int p, int a);
        template_defaults();
        tmpl.gap = (p % 2 == 0) ? 0 : 24;
        expect_verdict(1'b1, 0); push_frame(p, a, 32'hffff_fff0, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'hffff_ffff, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'hffff_ff80, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'hffff_ff7f, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'h0000_0000, 1'b1);
        expect_verdict(1'b0, 3); push_frame(p, a, 32'h0000_0005, 1'b1);
        expect_verdict(1'b0, 2); push_frame(p, a, 32'hffff_ffff, 1'b1);
    endtask

    task automatic window_case_forged(int p, int a, logic [31:0] distance);
        template_defaults();
        tmpl.gap = (p % 2 == 0) ? 0 : 24;
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd1000, 1'b1);
        expect_verdict(1'b0, 1); push_frame(p, a, 32'd1001 + distance, 1'b0);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd1001, 1'b1);
        expect_verdict(1'b1, 0); push_frame(p, a, 32'd1002, 1'b1);
    endtask

    task automatic test_window();
        logic [31:0] distances[6];
        distances = '{32'd0, 32'd1, 32'd127, 32'd128, 32'd129, 32'h8000_0000};
        for (int p = 0; p < PORTS; p++) begin
            for (int a = 20; a < 28; a++)
                install_used(p, a);
        end
        for (int p = 0; p < PORTS; p++) begin
            window_case_edges(p, 20);
            window_case_top(p, 21);
            for (int i = 0; i < 6; i++) begin
                window_case_forged(p, 22 + i, distances[i]);
            end
        end
        drain(20000);
        for (int p = 0; p < PORTS; p++) begin
            expect_counts(p, 20, 64'h0000_00c9_0001_0006);
            expect_counts(p, 21, 64'hffff_ffff_0000_0004);
            for (int i = 0; i < 6; i++) begin
                expect_counts(p, 22 + i, 64'h0000_03ea_0001_0000);
            end
        end

        // First frames after a clear
        for (int p = 0; p < PORTS; p++) begin
            install(p, 20, rand128());
        end
        for (int p = 0; p < PORTS; p++) begin
            expect_counts(p, 20, 64'd0);
            template_defaults();
            expect_verdict(1'b1, 0); push_frame(p, 20, 32'd1, 1'b1);
            expect_verdict(1'b0, 2); push_frame(p, 20, 32'd0, 1'b1);
            expect_verdict(1'b1, 0); push_frame(p, 20, 32'd201, 1'b1);
            expect_verdict(1'b1, 0); push_frame(p, 20, 32'd200, 1'b1);
        end
        drain(4000);
        for (int p = 0; p < PORTS; p++) begin
            expect_counts(p, 20, 64'h0000_00c9_0000_0001);
        end
        check_all_used();
    endtask

    // Replays and forgeries at every distance from the frame before them
    task automatic test_replay();
        logic [31:0] seq;
        int          last_gap;
        last_gap = 47;
        void'($value$plusargs("last_gap=%d", last_gap));
        for (int p = 0; p < PORTS; p++) begin
            install_used(p, 30 + p);
        end
        seq = 32'd10;
        for (int d = 0; d <= last_gap; d++) begin
            template_defaults();
            tmpl.gap = 40;

            // Port 0: a frame and its replay
            expect_verdict(1'b1, 0); push_frame(0, 30, seq, 1'b1);
            tmpl.gap = d;
            expect_verdict(1'b0, 2); push_frame(0, 30, seq, 1'b1);

            // Port 1: a forged frame, then the genuine one with its number
            tmpl.gap = 40;
            expect_verdict(1'b0, 1); push_frame(1, 31, seq, 1'b0);
            tmpl.gap = d;
            expect_verdict(1'b1, 0); push_frame(1, 31, seq, 1'b1);

            // Port 2: a newer frame, an older one inside the window, its replay
            tmpl.gap = 40;
            expect_verdict(1'b1, 0); push_frame(2, 32, seq + 32'd1, 1'b1);
            tmpl.gap = d;
            expect_verdict(1'b1, 0); push_frame(2, 32, seq, 1'b1);
            expect_verdict(1'b0, 2); push_frame(2, 32, seq, 1'b1);

            // Port 3: a frame, a forged copy, then a genuine replay
            tmpl.gap = 40;
            expect_verdict(1'b1, 0); push_frame(3, 33, seq, 1'b1);
            tmpl.gap = d;
            expect_verdict(1'b0, 1); push_frame(3, 33, seq, 1'b0);
            expect_verdict(1'b0, 2); push_frame(3, 33, seq, 1'b1);
            seq = seq + 32'd4;
        end
        drain(60000);
        check_all_used();
    endtask

    // Read the counts of a quiet association of the same port a given time after an INSTALL write
    task automatic install_with_count_read(int p, int a, int quiet, int delay);
        logic [127:0] key;
        int           status;
        wait_install_idle();
        key = rand128();
        for (int i = 0; i < 4; i++)
            write_expect(ADDR_KEY + 16'(4 * i), key[127 - 32 * i -: 32], AHB_OKAY);
        install_begins(p, a, key);
        ahb_write_word(ADDR_INSTALL, {22'd0, 2'(p), 8'(a)}, status);
        if (status != AHB_OKAY) begin
            miss($sformatf("INSTALL of port %0d assoc %0d ended with status %0d", p, a, status));
            install_abandoned(p, a);
            return;
        end
        repeat (delay) @(posedge fabric_clk);
        check_counts(p, quiet, 1'b0);
        wait_install_idle();
        install_ends(p, a);
    endtask

    // Hold a minimum frame between beat 0 and beat 1 while an install of its association runs to its end. Beat 1 comes
    // after the clear, so the frame is judged against the cleared window and must be hashed with the new powers only.
    task automatic install_across_held_frame(int p, int a, bit new_icv);
        logic [127:0] old_key;
        logic [127:0] new_key;
        longint       taken;
        longint       beat0_cycle;

        // Install the first key and pass sequence numbers 1 to 3
        install_used(p, a);
        old_key = key_cur[p][a];
        new_key = rand128();
        template_defaults();
        expect_verdict(1'b1, 0);
        for (int n = 1; n <= 3; n++)
            push_frame(p, a, 32'(n), 1'b1);
        drain(2000);

        // Offer beat 0 of sequence number 2, with its ICV under the new or the old key, then hold beat 1 back
        template_defaults();
        tmpl_use_key = 1'b1;
        tmpl_key = new_icv ? new_key : old_key;
        tmpl.hold_beat1 = 1'b1;
        expect_verdict(new_icv, new_icv ? 0 : 1);
        taken = beat0_count[p];
        push_frame(p, a, 32'd2, 1'b1);
        while (beat0_count[p] == taken)
            core_wait(1);
        beat0_cycle = cycle;

        // Install the new key 20 cycles after beat 0, then release beat 1 50 cycles after the install ends
        core_wait(20);
        install(p, a, new_key);
        core_wait(50);
        if (inflight[p].size() != 1 || asm_beat[p] != 1)
            miss($sformatf("port %0d assoc %0d: bench error, the held frame is not at beat 1", p, a));
        note($sformatf("port %0d assoc %0d: beat 0 in cycle %0d, install from cycle %0d to %0d, beat 1 released in cycle %0d",
                       p, a, beat0_cycle, inst_ts[p][a], inst_te[p][a], cycle));
        beat1_release[p] = 1'b1;
        drain(2000);
        beat1_release[p] = 1'b0;

        // The frame under the new key passes, the one under the revoked key fails and leaves the window cleared
        if (new_icv) begin
            expect_counts(p, a, 64'h0000_0002_0000_0000);
            expect_stats(p, a, 64'd1, 64'd16);
        end else begin
            expect_counts(p, a, 64'h0000_0000_0001_0000);
            expect_stats(p, a, 64'd0, 64'd0);
        end

        // Send sequence number 2 again under the new key: a replay after a pass, new after a failure
        template_defaults();
        expect_verdict(!new_icv, new_icv ? 2 : 0);
        push_frame(p, a, 32'd2, 1'b1);
        drain(2000);
    endtask

    // Installs in every cycle of frames in flight
    task automatic test_install();
        logic [127:0] old_key;
        logic [127:0] new_key;
        logic [31:0]  seq;
        int           span;
        int           first;
        int           step;
        bit           background_done;

        install_used(0, 5);
        for (int p = 1; p < PORTS; p++) begin
            install_used(p, p);
        end
        install_used(2, 7);
        span = int'(install_cycles) + 60;
        first = 0;
        step = 1;
        void'($value$plusargs("install_span=%d", span));
        void'($value$plusargs("install_step=%d", step));
        note($sformatf("an install takes %0d cycles, sweeping frame starts over %0d cycles", install_cycles, span));

        // Clear an association with many of its frames in flight
        template_defaults();
        for (int i = 0; i < 30; i++) begin
            push_next(2, 7, 1'b1);
        end
        core_wait(20);
        old_key = key_cur[2][7];
        new_key = rand128();
        fork
            install(2, 7, new_key);
            begin
                @(install_written);
                for (int i = 0; i < 30; i++) begin
                    push_next(2, 7, 1'b1);
                end
            end
        join
        drain(20000);
        check_counts(2, 7, 1'b0);
        template_defaults();
        expect_verdict(1'b1, 0);
        push_frame(2, 7, 32'h0100_0000, 1'b1);
        drain(2000);

        // Sweep one frame train across an install, with traffic on the other ports
        seq = 32'd1;
        background_done = 1'b0;
        fork
            begin
                for (int k = first; k <= span; k += step) begin
                    old_key = key_cur[0][5];
                    new_key = rand128();
                    fork
                        install(0, 5, new_key);
                        begin
                            core_wait(k);
                            template_defaults();
                            tmpl_use_key = 1'b1;
                            tmpl_key = old_key;
                            push_frame(0, 5, seq, 1'b1);
                            tmpl_key = new_key;
                            push_frame(0, 5, seq + 32'd1, 1'b1);
                            tmpl.ncipher = 6;
                            push_frame(0, 5, seq + 32'd2, 1'b1);
                        end
                    join
                    seq = seq + 32'd3;
                    while (requests.size() > 0 || !port_idle(0))
                        core_wait(1);
                    check_counts(0, 5, 1'b0);
                end
                background_done = 1'b1;
            end
            begin
                while (!background_done) begin
                    template_defaults();
                    for (int p = 1; p < PORTS; p++) begin
                        if (stim[p].size() - drv_frame[p] < 4)
                            push_next(p, p, 1'b1);
                    end
                    core_wait(4);
                end
            end
        join
        drain(4000);

        // Sweep port 2 frame groups across a clear of the same port. The first frames of a group get their masks only after
        // the last of them ends, so their commits hold the memory slot and the clear waits behind them. The group's last
        // frame has its mask on time and its ICV offered at once, so its verdict must still keep the latency limit.
        note("port 2 frame groups with late masks across clears of the same port");
        install_used(2, 9);
        for (int late = 5; late <= 6; late++) begin
            for (int k = int'(install_cycles) - 64; k <= int'(install_cycles); k += step) begin
                fork
                    install_new(2, 9);
                    begin
                        core_wait(k);
                        template_defaults();
                        tmpl.mask_late = 1'b1;
                        for (int i = 0; i < late; i++) begin
                            tmpl.mask_lag = late - 1 - i;
                            push_next(2, 2, 1'b1);
                        end
                        template_defaults();
                        tmpl.ncipher = 3;
                        push_next(2, 2, 1'b1);
                    end
                join
                while (requests.size() > 0 || !port_idle(2))
                    core_wait(1);
            end
        end
        check_counts(2, 2, 1'b0);

        // Read counts while an install of the same port writes its powers, at every delay
        note("count reads during installs of the same port");
        for (int p = 0; p < PORTS; p++) begin
            for (int delay = 0; delay < 48; delay++)
                install_with_count_read(p, 6, (p == 0) ? 5 : p, delay);
            used[p][6] = 1'b1;
        end

        // A fresh frame with the last key passes
        template_defaults();
        expect_verdict(1'b1, 0);
        push_frame(0, 5, 32'h0100_0000, 1'b1);
        drain(2000);

        // Frames held between beat 0 and beat 1 across an install of their association, with the ICV under either key
        note("frames held after beat 0 across installs of their association");
        for (int p = 0; p < PORTS; p++) begin
            install_across_held_frame(p, 12 + 64 * p, 1'b1);
            install_across_held_frame(p, 13 + 64 * p, 1'b0);
        end
        check_all_used();
    endtask

    // Core resets in every cycle of a frame and of its commit
    task automatic test_core_reset();
        logic [31:0] seq [PORTS];
        longint      start;
        int          last_offset;
        last_offset = 44;
        void'($value$plusargs("last_offset=%d", last_offset));
        for (int p = 0; p < PORTS; p++) begin
            install_used(p, 40 + p);
            install_used(p, 50 + p);
            seq[p] = 32'd5;
        end
        for (int k = 0; k <= last_offset; k++) begin
            presoak = k[0];
            start = beat0_count[0];
            template_defaults();
            for (int p = 0; p < PORTS; p++) begin
                tmpl.ncipher = (p % 2 == 0) ? 1 : 6;
                push_frame(p, 40 + p, seq[p], 1'b1);
                tmpl.ncipher = 1;
                push_frame(p, 40 + p, seq[p] + 32'd1, 1'b1);
                push_frame(p, 50 + p, seq[p], (k % 3) != 0);
            end
            while (beat0_count[0] == start)
                core_wait(1);
            core_wait(k);
            core_reset(CORE_RESET_CYCLES);
            wait_flush_low();

            // Probe what the forgotten frames left behind
            probe_forgotten();
            template_defaults();
            for (int p = 0; p < PORTS; p++) begin
                push_frame(p, 40 + p, seq[p], 1'b1);
                push_frame(p, 40 + p, seq[p] + 32'd2, 1'b1);
            end
            drain(4000);
            for (int p = 0; p < PORTS; p++) begin
                check_counts(p, 40 + p, 1'b0);
                check_counts(p, 50 + p, 1'b0);
                seq[p] = seq[p] + 32'd3;
            end

            // Read the statistics entries, which a reset may leave short of events but never lower
            for (int p = 0; p < PORTS; p++) begin
                check_stats(p, 40 + p, 1'b0);
                check_stats(p, 50 + p, 1'b0);
            end
        end
        presoak = 1'b0;

        // An install abandoned by a core reset
        install_used(0, 60);
        begin
            logic [31:0] status_word;
            int          status;
            for (int i = 0; i < 4; i++) begin
                write_expect(ADDR_KEY + 16'(4 * i), 32'(rand32()), AHB_OKAY);
            end
            install_begins(0, 60, rand128());
            fork
                ahb_write_word(ADDR_INSTALL, {22'd0, 2'd0, 8'd60}, status);
                begin
                    core_wait(30);
                    core_reset(CORE_RESET_CYCLES);
                end
            join
            install_abandoned(0, 60);
            wait_flush_low();
            wait_core_status(1'b0);
            read_expect_okay(ADDR_STATUS, status_word);
            if (status == AHB_OKAY && !status_word[2])
                miss("STATUS bit 2 clear after a core reset abandoned an install");
            if (status_word[1])
                miss("STATUS bit 1 set after a core reset abandoned an install");
            install_used(0, 60);
            read_expect_okay(ADDR_STATUS, status_word);
            if (status_word[2])
                miss("STATUS bit 2 still set after a good install");
        end

        // Resets of random length in random traffic
        for (int r = 0; r < 6; r++) begin
            template_defaults();
            tmpl.random_lengths = 4;
            for (int i = 0; i < 12; i++) begin
                for (int p = 0; p < PORTS; p++) begin
                    if (rand_below(8) == 0)
                        push_frame(p, 40 + p, next_seq[p][40 + p] - 32'd1, 1'b1);
                    else
                        push_next(p, 40 + p, rand_below(10) != 0);
                end
            end
            core_wait(20 + rand_below(120));
            if (r % 3 == 2) begin
                fork
                    core_reset(CORE_RESET_CYCLES + rand_below(8));
                    begin
                        fabric_reset(FABRIC_RESET_CYCLES);
                        fabric_settle();
                    end
                join
            end else begin
                core_reset(CORE_RESET_CYCLES + rand_below(8));
            end
            wait_flush_low();
            probe_forgotten();
            drain(8000);
            for (int p = 0; p < PORTS; p++) begin
                check_counts(p, 40 + p, 1'b0);
            end
        end
        fabric_sync();
        wait_core_status(1'b0);
        template_defaults();
        for (int p = 0; p < PORTS; p++) begin
            push_next(p, 40 + p, 1'b1);
        end
        drain(2000);
        check_all_used();
    endtask

    // A core-side read whose outcome may be ERROR because of a reset
    task automatic read_counts_word0(int p, int a, bit error_allowed, bit error_required, output int status);
        logic [31:0] word;
        ahb_read(counts_addr(p, a), word, status);
        if (status == AHB_ABORTED)
            return;
        if (status == AHB_ERROR && !error_allowed)
            miss($sformatf("COUNTS port %0d assoc %0d: ERROR with no core reset near", p, a));
        if (status == AHB_OKAY && error_required)
            miss($sformatf("COUNTS port %0d assoc %0d: OKAY in the middle of a core reset", p, a));
        if (status == AHB_OKAY && ncand[p][a] == 1 && word != count_word(cands[p][a][0]) >> 32)
            miss($sformatf("COUNTS port %0d assoc %0d: word 0 read %h, expected %h", p, a, word, count_word(cands[p][a][0]) >> 32));
    endtask

    task automatic recover_and_check(int p, int a);
        wait_flush_low();
        fabric_sync();
        wait_core_status(1'b0);
        check_counts(p, a, 1'b0);
    endtask

    // Registers, errors and accesses around resets
    task automatic test_ahb();
        logic [31:0] word;
        logic [31:0] keys[4];
        int          status;
        logic [15:0] bad_addresses[8];
        int          a;
        int          b;

        // Identity and status
        read_expect_okay(ADDR_ID, word);
        if (word != ID_VALUE)
            miss($sformatf("ID read %h, expected %h", word, ID_VALUE));
        read_expect_okay(ADDR_STATUS, word);
        if (word[2:0] != 3'b000)
            miss($sformatf("STATUS read %h after reset, expected bits 2 to 0 clear", word));

        // Key registers read back what was written
        for (int i = 0; i < 4; i++) begin
            keys[i] = rand32();
            write_expect(ADDR_KEY + 16'(4 * i), keys[i], AHB_OKAY);
        end
        for (int i = 0; i < 4; i++) begin
            read_expect_okay(ADDR_KEY + 16'(4 * i), word);
            if (word != keys[i])
                miss($sformatf("KEY%0d read %h, expected %h", i, word, keys[i]));
        end

        // Sizes, read-only and unlisted addresses
        ahb_access(1'b0, ADDR_ID, '0, 3'd0, word, status);
        if (status != AHB_ERROR)
            miss("byte read of ID not answered with ERROR");
        ahb_access(1'b0, ADDR_ID, '0, 3'd1, word, status);
        if (status != AHB_ERROR)
            miss("halfword read of ID not answered with ERROR");
        ahb_access(1'b1, ADDR_KEY, 32'h1234_5678, 3'd0, word, status);
        if (status != AHB_ERROR)
            miss("byte write of KEY0 not answered with ERROR");
        write_expect(ADDR_ID, 32'h1, AHB_ERROR);
        write_expect(ADDR_STATUS, 32'h1, AHB_ERROR);
        write_expect(counts_addr(0, 1), 32'h1, AHB_ERROR);
        write_expect(stats_addr(1, 2), 32'h1, AHB_ERROR);
        bad_addresses = '{16'h0002, 16'h0008, 16'h000c, 16'h0024, 16'h1000, 16'h1ffc, 16'h8000, 16'hfffc};
        foreach (bad_addresses[i]) begin
            ahb_read(bad_addresses[i], word, status);
            if (status != AHB_ERROR)
                miss($sformatf("read of unlisted address %h not answered with ERROR", bad_addresses[i]));
        end
        read_expect_okay(ADDR_KEY, word);
        if (word != keys[0])
            miss($sformatf("KEY0 read %h after a refused byte write, expected %h", word, keys[0]));

        // Install, a second INSTALL while busy, and the INSTALL read-back
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 1; i <= 2; i++)
                install_used(p, i);
        end
        for (int i = 0; i < 4; i++) begin
            write_expect(ADDR_KEY + 16'(4 * i), 32'(rand32()), AHB_OKAY);
        end
        install_begins(3, 9, rand128());
        write_expect(ADDR_INSTALL, {22'd0, 2'd3, 8'd9}, AHB_OKAY);
        write_expect(ADDR_INSTALL, {22'd0, 2'd1, 8'd9}, AHB_ERROR);
        read_expect_okay(ADDR_STATUS, word);
        wait_install_idle();
        install_ends(3, 9);
        used[3][9] = 1'b1;
        read_expect_okay(ADDR_INSTALL, word);
        if (word[9:0] != {2'd3, 8'd9})
            miss($sformatf("INSTALL read %h, expected the last value written %h", word, {2'd3, 8'd9}));

        // Traffic gives the associations distinct count words
        template_defaults();
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 3 + p; i++) begin
                push_next(p, 1, 1'b1);
            end
            for (int i = 0; i < 2; i++) begin
                push_next(p, 2, i == 0);
            end
        end
        drain(4000);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 1; i <= 2; i++)
                check_counts(p, i, 1'b0);
        end

        // Words 1 to 3 come from the last snapshot, whatever the entry
        read_expect_okay(counts_addr(2, 1), word);
        read_expect_okay(counts_addr(0, 2) + 16'd4, word);
        if (word != count_word(cands[2][1][0])[31:0])
            miss($sformatf("COUNTS word 1 through another entry read %h, expected the snapshot's %h", word, count_word(cands[2][1][0])[31:0]));

        // Core reset in each cycle around a core-side read
        a = 1;
        b = 2;
        for (int j = 0; j <= 40; j++) begin
            fork
                read_counts_word0(j % PORTS, a, 1'b1, 1'b0, status);
                begin
                    core_wait(j);
                    core_reset(CORE_RESET_CYCLES);
                end
            join
            recover_and_check(j % PORTS, b);
        end

        // Reads in the middle of a long core reset
        for (int j = 0; j < 6; j++) begin
            fork
                begin
                    core_wait(2);
                    core_reset(60);
                end
                begin
                    core_wait(20 + 3 * j);
                    fabric_sync();
                    read_counts_word0(j % PORTS, a, 1'b1, 1'b1, status);
                    read_expect_okay(ADDR_STATUS, word);
                    if (!word[0] && core_rst_n === 1'b0)
                        miss("STATUS bit 0 clear in the middle of a core reset");
                    ahb_read(stats_addr(j % PORTS, a), word, status);
                    if (status != AHB_ERROR && core_rst_n === 1'b0)
                        miss("STATS read not answered with ERROR in the middle of a core reset");
                    write_expect(ADDR_INSTALL, {22'd0, 2'(j % PORTS), 8'd200}, AHB_ERROR);
                end
            join
            recover_and_check(j % PORTS, a);
        end

        // A core-side read in the first fabric cycle after the core reset ends
        for (int j = 0; j < 4; j++) begin
            core_reset(CORE_RESET_CYCLES + j);
            fabric_sync();
            begin
                logic [31:0] value;
                ahb_read_now(counts_addr(j, a), value, status);
                if (status == AHB_OKAY && value != count_word(cands[j][a][0]) >> 32)
                    miss($sformatf("read in the first cycle after a core reset returned %h, expected %h", value, count_word(cands[j][a][0]) >> 32));
                else if (status == AHB_ABORTED)
                    miss("read in the first cycle after a core reset did not finish");
            end
            recover_and_check(j, a);
        end

        // Fabric reset in each cycle of a core-side read
        for (int j = 0; j <= 30; j++) begin
            fork
                read_counts_word0(j % PORTS, a, 1'b0, 1'b0, status);
                begin
                    core_wait(j);
                    fabric_reset(FABRIC_RESET_CYCLES);
                end
            join
            fabric_settle();
            check_counts((j + 1) % PORTS, b, 1'b0);
            check_counts(j % PORTS, a, 1'b0);
        end

        // Fabric reset in each cycle of an INSTALL write: the install runs to its end or never starts
        for (int p = 0; p < PORTS; p++)
            install_used(p, 12);
        for (int j = 0; j <= 48; j++) begin
            logic [127:0] old_key;
            logic [127:0] new_key;
            logic [31:0]  highest;
            logic [31:0]  second;
            int           p;
            p = j % PORTS;
            template_defaults();
            push_next(p, 12, 1'b1);
            drain(2000);
            old_key = key_cur[p][12];
            new_key = rand128();
            for (int i = 0; i < 4; i++)
                write_expect(ADDR_KEY + 16'(4 * i), new_key[127 - 32 * i -: 32], AHB_OKAY);
            fork
                begin
                    install_begins(p, 12, new_key);
                    ahb_write_word(ADDR_INSTALL, {22'd0, 2'(p), 8'd12}, status);
                end
                begin
                    // Odd steps assert the reset between clock edges, even steps on a fabric_clk edge
                    core_wait(j / 2);
                    if (j % 2 == 1) begin
                        #(period_ns / 2.0);
                        fabric_reset_now(FABRIC_RESET_CYCLES);
                    end else begin
                        fabric_reset(FABRIC_RESET_CYCLES);
                    end
                end
            join
            fabric_settle();
            core_wait(300);
            read_expect_okay(counts_addr(p, 12), highest);
            read_expect_okay(counts_addr(p, 12) + 16'd4, second);
            if (highest == 32'd0 && second == 32'd0) begin
                note($sformatf("fabric reset %0d cycles into INSTALL: the install ran", j));
                install_ends(p, 12);
            end else if ({highest, second} == count_word(cands[p][12][0]) && ncand[p][12] == 1) begin
                note($sformatf("fabric reset %0d cycles into INSTALL: no install", j));
                install_not_taken(p, 12, old_key);
            end else begin
                miss($sformatf("COUNTS port %0d assoc 12 after a fabric reset during INSTALL: %h %h, neither cleared nor %h", p,
                               highest, second, count_word(cands[p][12][0])));
                install_not_taken(p, 12, old_key);
            end
            expect_verdict(1'b1, 0);
            push_next(p, 12, 1'b1);
            drain(2000);
            wait_install_idle();

            // Nothing else may have changed
            for (int q = 0; q < PORTS; q++)
                check_counts(q, 12, 1'b0);
        end

        // A fabric reset in each cycle after a core-side read, then a read in the first cycle after it ends,
        // at sixteen phases of fabric_clk against core_clk
        for (int j = 0; j < 96; j++) begin
            fabric_stretch_ns = period_ns * real'(j / 6) / 16.0;
            check_counts((j + 1) % PORTS, a, 1'b0);
            core_wait(j % 6);
            fabric_reset(FABRIC_RESET_CYCLES);
            begin
                logic [31:0] value;
                ahb_read_now(counts_addr(j % PORTS, b), value, status);
                if (status != AHB_OKAY)
                    miss($sformatf("read in the first cycle after a fabric reset ended with status %0d", status));
                else if (ahb_waited && value != count_word(cands[j % PORTS][b][0]) >> 32)
                    miss($sformatf("read in the first cycle after a fabric reset returned %h, expected %h", value,
                                   count_word(cands[j % PORTS][b][0]) >> 32));
            end
            fabric_settle();
            check_counts(j % PORTS, a, 1'b0);
            check_counts(j % PORTS, b, 1'b0);
            read_expect_okay(ADDR_ID, word);
            if (word != ID_VALUE)
                miss($sformatf("ID read %h after a fabric reset", word));
        end

        // Both resets together at their minimum length, in traffic
        for (int j = 0; j < 3; j++) begin
            template_defaults();
            for (int i = 0; i < 16; i++) begin
                for (int p = 0; p < PORTS; p++)
                    push_next(p, 1 + (i % 2), 1'b1);
            end
            core_wait(30 + 17 * j);
            fork
                core_reset(CORE_RESET_CYCLES);
                begin
                    fabric_reset(FABRIC_RESET_CYCLES);
                    fabric_settle();
                end
            join
            wait_flush_low();
            probe_forgotten();
            drain(8000);
            fabric_sync();
            wait_core_status(1'b0);
            for (int p = 0; p < PORTS; p++) begin
                for (int i = 1; i <= 2; i++)
                    check_counts(p, i, 1'b0);
            end
        end

        // Traffic after all resets, for the latency figure
        template_defaults();
        for (int i = 0; i < 8; i++) begin
            for (int p = 0; p < PORTS; p++)
                push_next(p, 1, 1'b1);
        end
        drain(4000);
        for (int p = 0; p < PORTS; p++) begin
            install_used(p, 1);
        end
        check_all_used();
        key_reset_sweep();
        install_reset_sweep();
    endtask

    // Fabric reset across a KEY write
    // The write may land only if its data phase ended before fabric_rst_n fell, and the key keeps its old value
    // otherwise. A write whose data phase ended less than one fabric cycle before the fall may land or be dropped, as
    // the interface allows, and one that ended earlier must land. A master that is reset at once drives junk on
    // ahb_wdata from that moment, with its address and control changed to junk with HTRANS IDLE (pass 0), since
    // AHB-Lite asks for IDLE in reset, or held until its next edge (pass 1). The points 10 ps before an edge are the
    // ones that +reset_late=1 takes one edge late.
    localparam int KEY_RESET_POINTS = 23;
    localparam real KEY_DATA_END_NS = 4.0;
    localparam real KEY_FREE_END_NS = 6.0;

    task automatic key_reset_sweep();
        real         offsets [KEY_RESET_POINTS];
        logic [31:0] old_keys [4];
        logic [31:0] value;
        logic [31:0] junk;
        logic [31:0] expected;
        logic [31:0] word;
        logic [15:0] addr;
        int          status;
        int          taken;
        int          wrong;
        int          dropped;
        bit          late;
        string       phase;
        string       timing;
        offsets = '{0.1, 1.0, 1.7, 1.8, 1.9, 1.99, 2.01, 2.1, 2.2, 2.3, 3.0, 3.7, 3.8, 3.9, 3.99, 4.01, 4.1, 4.2, 4.3,
                    5.0, 5.9, 5.99, 6.1};
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 4; k++) begin
                taken = 0;
                wrong = 0;
                dropped = 0;
                addr = ADDR_KEY + 16'(4 * k);
                foreach (offsets[i]) begin
                    // Give every key a known value
                    for (int j = 0; j < 4; j++) begin
                        old_keys[j] = rand32();
                        write_expect(ADDR_KEY + 16'(4 * j), old_keys[j], AHB_OKAY);
                    end
                    value = ~old_keys[k];
                    junk = old_keys[k] ^ 32'h5a5a_0000 ^ 32'(i);

                    // Start the write and reset the fabric side part way through it
                    fork
                        ahb_write_word(addr, value, status);
                        begin
                            wait (ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_write === 1'b1 && ahb_addr === addr);
                            #(offsets[i]);
                            fabric_rst_n = 1'b0;
                            ahb_wdata = junk;
                            if (pass == 0) begin
                                ahb_sel = 1'(rand32());
                                ahb_trans = 2'b00;
                                ahb_addr = 16'(rand32());
                                ahb_write = 1'(rand32());
                                ahb_size = 3'(rand32());
                                ahb_burst = 3'(rand32());
                                ahb_prot = 4'(rand32());
                            end
                            repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
                            fabric_rst_n <= 1'b1;
                            ahb_sel <= 1'b0;
                            ahb_trans <= 2'b00;
                            ahb_write <= 1'b0;
                            ahb_size <= 3'd2;
                        end
                    join
                    late = reset_late_taken;
                    fabric_settle();

                    // Read all four keys back
                    if (offsets[i] < KEY_DATA_END_NS / 2.0)
                        phase = "address phase";
                    else if (offsets[i] < KEY_DATA_END_NS)
                        phase = "data phase";
                    else if (offsets[i] < KEY_FREE_END_NS)
                        phase = "within a cycle after the data phase";
                    else
                        phase = "after the data phase";
                    timing = late ? "taken one edge late" : "taken at the first edge";
                    expected = (status == AHB_OKAY) ? value : old_keys[k];
                    if ((status == AHB_OKAY) != (offsets[i] > KEY_DATA_END_NS))
                        miss($sformatf("KEY%0d: the write ended with status %0d, a fabric reset %0.2f ns into it", k, status,
                                       offsets[i]));
                    read_expect_okay(addr, word);

                    // A write cut within a cycle after its data phase may be dropped
                    if (status == AHB_OKAY && offsets[i] < KEY_FREE_END_NS && word === old_keys[k]) begin
                        expected = old_keys[k];
                        dropped++;
                    end else if (status == AHB_OKAY) begin
                        taken++;
                    end
                    if (word !== expected) begin
                        wrong++;
                        miss($sformatf("KEY%0d pass %0d: fabric reset %0.2f ns into the write (%s, %s): read %h, expected %h (old %h, written %h, junk %h)",
                                       k, pass, offsets[i], phase, timing, word, expected, old_keys[k], value, junk));
                    end
                    for (int j = 0; j < 4; j++) begin
                        if (j == k)
                            continue;
                        read_expect_okay(ADDR_KEY + 16'(4 * j), word);
                        if (word !== old_keys[j])
                            miss($sformatf("KEY%0d changed to %h by a write of KEY%0d cut by a fabric reset %0.2f ns into it, expected %h",
                                           j, word, k, offsets[i], old_keys[j]));
                    end
                end
                note($sformatf("KEY%0d pass %0d: write taken at %0d of %0d fabric reset points, dropped after its data phase at %0d, wrong value at %0d",
                               k, pass, taken, KEY_RESET_POINTS, dropped, wrong));
            end
        end
    endtask

    // Fabric reset across an INSTALL write
    // The slave takes the write's port and index at the edge that ends its first data cycle. A reset that falls
    // before that edge must start no install, and one that falls later may let the install of the word written run
    // or start none. The master drives junk on ahb_wdata from the reset on, and the junk names the next port's
    // association 12, which an install would clear. The points 10 ps before an edge are the ones that
    // +reset_late=1 takes one edge late.
    localparam int INSTALL_RESET_POINTS = 6;
    localparam real INSTALL_SAMPLE_NS = 4.0;

    task automatic install_reset_sweep();
        real          offsets [INSTALL_RESET_POINTS];
        logic [127:0] old_key;
        logic [127:0] new_key;
        logic [31:0]  highest;
        logic [31:0]  second;
        logic [31:0]  other_highest;
        logic [31:0]  other_second;
        logic [31:0]  junk;
        int           status;
        int           q;
        int           ran;
        int           wrong;
        bit           late;
        string        timing;
        offsets = '{1.99, 3.9, 3.99, 4.01, 5.99, 7.99};
        for (int p = 0; p < PORTS; p++) begin
            q = (p + 1) % PORTS;
            ran = 0;
            wrong = 0;
            foreach (offsets[i]) begin
                // Give both associations a count word that an install would clear
                template_defaults();
                push_next(p, 12, 1'b1);
                push_next(q, 12, 1'b1);
                drain(2000);
                old_key = key_cur[p][12];
                new_key = rand128();
                for (int w = 0; w < 4; w++)
                    write_expect(ADDR_KEY + 16'(4 * w), new_key[127 - 32 * w -: 32], AHB_OKAY);
                junk = {22'd0, 2'(q), 8'd12};

                // Start the install and reset the fabric side part way through its write
                fork
                    begin
                        install_begins(p, 12, new_key);
                        ahb_write_word(ADDR_INSTALL, {22'd0, 2'(p), 8'd12}, status);
                    end
                    begin
                        wait (ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_write === 1'b1 && ahb_addr === ADDR_INSTALL);
                        #(offsets[i]);
                        fabric_rst_n = 1'b0;
                        ahb_wdata = junk;
                        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
                        fabric_rst_n <= 1'b1;
                        ahb_sel <= 1'b0;
                        ahb_trans <= 2'b00;
                        ahb_write <= 1'b0;
                    end
                join
                late = reset_late_taken;
                timing = late ? "taken one edge late" : "taken at the first edge";
                fabric_settle();
                core_wait(300);

                // The junk word must never start an install
                read_expect_okay(counts_addr(q, 12), other_highest);
                read_expect_okay(counts_addr(q, 12) + 16'd4, other_second);
                if (other_highest == 32'd0 && other_second == 32'd0) begin
                    wrong++;
                    miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s): junk %h started an install of port %0d assoc 12, its COUNTS read %h %h, expected %h",
                                   p, offsets[i], timing, junk, q, other_highest, other_second, count_word(cands[q][12][0])));
                    install_begins(q, 12, new_key);
                    install_ends(q, 12);
                end

                // The install written runs only if the slave took its word before the reset
                read_expect_okay(counts_addr(p, 12), highest);
                read_expect_okay(counts_addr(p, 12) + 16'd4, second);
                if (highest == 32'd0 && second == 32'd0) begin
                    if (offsets[i] < INSTALL_SAMPLE_NS) begin
                        wrong++;
                        miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s), before the slave took its word: the install of port %0d assoc 12 ran",
                                       p, offsets[i], timing, p));
                    end else begin
                        ran++;
                    end
                    install_ends(p, 12);
                end else if ({highest, second} == count_word(cands[p][12][0]) && ncand[p][12] == 1) begin
                    install_not_taken(p, 12, old_key);
                end else begin
                    wrong++;
                    miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s): COUNTS port %0d assoc 12 read %h %h, neither cleared nor %h",
                                   p, offsets[i], timing, p, highest, second, count_word(cands[p][12][0])));
                    install_not_taken(p, 12, old_key);
                end

                // Both associations still verify with the keys that the model holds
                template_defaults();
                expect_verdict(1'b1, 0);
                push_next(p, 12, 1'b1);
                push_next(q, 12, 1'b1);
                drain(2000);
                wait_install_idle();
                check_counts(p, 12, 1'b0);
                check_counts(q, 12, 1'b0);
            end
            note($sformatf("INSTALL port %0d: install ran at %0d of %0d fabric reset points, wrong outcome at %0d", p, ran,
                           INSTALL_RESET_POINTS, wrong));
        end
    endtask

    // Statistics bank pattern, snapshots and final sums
    task automatic test_stats();
        int          indices[4];
        logic [31:0] words[4];
        logic [31:0] word;
        logic [63:0] frames_before;
        logic [63:0] octets_before;
        logic [63:0] counts_before;
        int          g;
        int          frames;
        bit          traffic_done;
        int          reads;
        frames = 200;
        void'($value$plusargs("frames=%d", frames));
        indices = '{0, 3, 2, 1};
        for (int p = 0; p < PORTS; p++) begin
            install_used(p, indices[p]);
            install_used(p, 4 + indices[p]);
        end

        // Ports 0 to 3 on indices 0, 3, 2, 1 all land in bank 0
        template_defaults();
        for (int n = 0; n < frames; n++) begin
            for (int p = 0; p < PORTS; p++) begin
                tmpl.random_lengths = (n % 4 == 3) ? 3 : 0;
                push_next(p, indices[p], 1'b1);
            end
        end
        traffic_done = 1'b0;
        reads = 0;
        ahb_worst_wait = 0;
        fork
            begin
                drain(frames * 80);
                traffic_done = 1'b1;
            end
            while (!traffic_done) begin
                check_stats(reads % PORTS, indices[reads % PORTS], 1'b0);
                reads++;
            end
        join
        note($sformatf("%0d statistics reads in bank 0 traffic, longest AHB wait %0d fabric cycles", reads, ahb_worst_wait));
        if (ahb_worst_wait > 100)
            miss($sformatf("a statistics read waited %0d fabric cycles in bank 0 traffic", ahb_worst_wait));
        core_wait(200);
        for (int p = 0; p < PORTS; p++) begin
            check_stats(p, indices[p], 1'b1);
        end

        // Words 1 to 3 of STATS come from the snapshot of word 0
        g = 0;
        read_expect_okay(stats_addr(0, 0), word);
        frames_before = stat_frames[g][stat_index[g] % HISTORY];
        octets_before = stat_octets[g][stat_index[g] % HISTORY];
        if (word != frames_before[31:0])
            miss($sformatf("STATS word 0 read %h, expected %h", word, frames_before[31:0]));
        template_defaults();
        tmpl.ncipher = 3;
        for (int i = 0; i < 5; i++) begin
            push_next(0, 0, 1'b1);
        end
        drain(2000);
        core_wait(100);
        for (int i = 1; i < 4; i++) begin
            read_expect_okay(stats_addr(0, 0) + 16'(4 * i), words[i]);
        end
        read_expect_okay(stats_addr(1, 3) + 16'd8, words[0]);
        if (words[1] != frames_before[63:32] || words[2] != octets_before[31:0] || words[3] != octets_before[63:32])
            miss($sformatf("STATS words 1 to 3 read %h %h %h after updates, expected the snapshot %h %h %h",
                           words[1], words[2], words[3], frames_before[63:32], octets_before[31:0], octets_before[63:32]));
        if (words[0] != octets_before[31:0])
            miss($sformatf("STATS word 2 through another entry read %h, expected the snapshot's %h", words[0], octets_before[31:0]));
        check_stats(0, 0, 1'b1);

        // Word 1 of COUNTS comes from the snapshot of word 0
        read_expect_okay(counts_addr(1, 3), word);
        counts_before = count_word(cands[1][3][0]);
        template_defaults();
        push_frame(1, 3, next_seq[1][3] - 32'd1, 1'b1);
        push_next(1, 3, 1'b0);
        drain(2000);
        read_expect_okay(counts_addr(1, 3) + 16'd4, word);
        if (word != counts_before[31:0])
            miss($sformatf("COUNTS word 1 read %h after updates, expected the snapshot %h", word, counts_before[31:0]));
        check_counts(1, 3, 1'b0);

        // An install zeroes a statistics entry that holds counts, in every bank
        for (int p = 0; p < PORTS; p++)
            for (int bank = 0; bank < 4; bank++)
                install_used(p, 8 + (bank - p + 4) % 4);
        template_defaults();
        for (int n = 0; n < 3; n++)
            for (int p = 0; p < PORTS; p++)
                for (int bank = 0; bank < 4; bank++)
                    push_next(p, 8 + (bank - p + 4) % 4, 1'b1);
        drain(4000);
        core_wait(100);
        for (int p = 0; p < PORTS; p++)
            for (int bank = 0; bank < 4; bank++) begin
                check_stats(p, 8 + (bank - p + 4) % 4, 1'b1);
                install_new(p, 8 + (bank - p + 4) % 4);
                check_stats(p, 8 + (bank - p + 4) % 4, 1'b1);
                check_counts(p, 8 + (bank - p + 4) % 4, 1'b0);
            end
        template_defaults();
        for (int p = 0; p < PORTS; p++)
            for (int bank = 0; bank < 4; bank++)
                push_next(p, 8 + (bank - p + 4) % 4, 1'b1);
        drain(4000);

        // Send bank 0 traffic in step on all ports with late masks, so that verdicts come in bursts and the event queues fill,
        // and give each frame of a port its own byte count, so that a lost or repeated event changes the sums
        template_defaults();
        for (int n = 0; n < 64; n++) begin
            for (int p = 0; p < PORTS; p++) begin
                tmpl.last_bytes = 4'(n + 5 * p);
                tmpl.mask_late = 1'b1;
                tmpl.mask_lag = 10;
                push_next(p, indices[p], 1'b1);
            end
        end
        traffic_done = 1'b0;
        reads = 0;
        fork
            begin
                drain(20000);
                traffic_done = 1'b1;
            end
            while (!traffic_done) begin
                check_stats(reads % PORTS, indices[reads % PORTS], 1'b0);
                reads++;
            end
        join
        core_wait(200);
        for (int p = 0; p < PORTS; p++) begin
            check_stats(p, indices[p], 1'b1);
        end

        // Saturate bank 0 with minimum frames on all ports while STATS reads take some of its slots. The events then come
        // faster than the bank retires them, so the event queues fill and beat 0 must wait for credits. Each frame has a
        // byte count of its own and alternates between two entries of the port, so that an event lost or written twice
        // in a full queue changes the sums.
        note("minimum frames on all ports into bank 0 until the statistics credits run out");
        template_defaults();
        for (int n = 0; n < 480; n++) begin
            for (int p = 0; p < PORTS; p++) begin
                tmpl.last_bytes = 4'(n + 3 * p);
                push_next(p, indices[p] + 4 * (n % 2), 1'b1);
            end
        end
        traffic_done = 1'b0;
        reads = 0;
        fork
            begin
                drain(20000);
                traffic_done = 1'b1;
            end
            while (!traffic_done) begin
                check_stats(reads % PORTS, indices[reads % PORTS] + 4 * ((reads / PORTS) % 2), 1'b0);
                reads++;
            end
        join
        core_wait(200);
        for (int p = 0; p < PORTS; p++) begin
            check_stats(p, indices[p], 1'b1);
            check_stats(p, 4 + indices[p], 1'b1);
        end

        // The other associations of each port, then every entry at rest
        template_defaults();
        for (int n = 0; n < 20; n++) begin
            for (int p = 0; p < PORTS; p++)
                push_next(p, 4 + indices[p], n % 5 != 4);
        end
        drain(8000);
        check_all_used();
    endtask

    // Random traffic with installs, reads and, if asked, resets
    task automatic test_random();
        int assocs [PORTS][6];
        int rounds;
        int with_resets;
        bit traffic_done;
        int p;
        int a;
        int k;
        rounds = 6;
        with_resets = 0;
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("resets=%d", with_resets));
        for (p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 6; i++) begin
                assocs[p][i] = (i * 41 + p * 7 + seed * 13) % 256;
                install_used(p, assocs[p][i]);
            end
        end
        for (int r = 0; r < rounds; r++) begin
            note($sformatf("random round %0d", r));
            for (int i = 0; i < 40; i++) begin
                for (p = 0; p < PORTS; p++) begin
                    template_defaults();
                    tmpl.random_lengths = (rand_below(3) == 0) ? 8 : 1;
                    tmpl.gap = (rand_below(4) == 0) ? rand_below(20) : 0;
                    tmpl.stall_pct = (rand_below(5) == 0) ? 25 : 0;
                    tmpl.icv_gap = (rand_below(6) == 0) ? rand_below(4) : 0;
                    tmpl.mask_late = (rand_below(5) == 0);
                    tmpl.mask_gap = (rand_below(4) == 0) ? rand_below(10) : 0;
                    a = assocs[p][rand_below(6)];
                    k = rand_below(100);
                    if (k < 65)
                        push_next(p, a, rand_below(12) != 0);
                    else if (k < 75 && next_seq[p][a] > 32'd4)
                        push_frame(p, a, next_seq[p][a] - 32'd1 - 32'(rand_below(4)), 1'b1);
                    else if (k < 83 && next_seq[p][a] > 32'd140)
                        push_frame(p, a, next_seq[p][a] - 32'd1 - 32'(rand_below(140)), 1'b1);
                    else if (k < 88 && next_seq[p][a] > 32'd200)
                        push_frame(p, a, next_seq[p][a] - 32'd100 - 32'(rand_below(100)), 1'b1);
                    else if (k < 93) begin
                        next_seq[p][a] = next_seq[p][a] + 32'(rand_below(300));
                        push_next(p, a, 1'b1);
                    end else
                        push_next(p, a, 1'b0);
                end
            end
            traffic_done = 1'b0;
            fork
                begin
                    if (with_resets != 0 && r % 2 == 1) begin
                        core_wait(50 + rand_below(200));
                        case (rand_below(3))
                            0: core_reset(CORE_RESET_CYCLES + rand_below(10));
                            1: fabric_reset(FABRIC_RESET_CYCLES + rand_below(4));
                            default: fork
                                core_reset(CORE_RESET_CYCLES);
                                fabric_reset(FABRIC_RESET_CYCLES);
                            join
                        endcase
                        fabric_settle();
                        wait_flush_low();
                        probe_forgotten();
                    end
                    drain(40000);
                    traffic_done = 1'b1;
                end
                begin
                    // Rekey one association while its frames are in flight, unless resets are on
                    if (with_resets == 0 || r % 2 == 0) begin
                        p = rand_below(PORTS);
                        install(p, assocs[p][rand_below(6)], rand128());
                    end
                    while (!traffic_done && (with_resets == 0 || r % 2 == 0)) begin
                        p = rand_below(PORTS);
                        a = assocs[p][rand_below(6)];
                        if (rand_below(2) == 0 && !inst_mode[p][a] && ncand[p][a] == 1 && count_first[p][a] <= count_index[p][a])
                            check_counts(p, a, 1'b1);
                        else if (stat_known[p * 256 + a])
                            check_stats(p, a, 1'b0);
                        else
                            core_wait(20);
                    end
                end
            join
            fabric_sync();
            wait_core_status(1'b0);
            for (p = 0; p < PORTS; p++) begin
                for (int i = 0; i < 6; i++)
                    check_counts(p, assocs[p][i], 1'b0);
            end
            for (p = 0; p < PORTS; p++) begin
                for (int i = 0; i < 6; i++)
                    if (!stat_known[p * 256 + assocs[p][i]] || ncand[p][assocs[p][i]] > 1)
                        install(p, assocs[p][i], rand128());
            end
        end
        check_all_used();
    endtask

    // Each test runs in a process of its own, which keeps every generated function small
    bit tests_may_start = 1'b0;
    int tests_finished = 0;

    task automatic clear_used();
        for (int p = 0; p < PORTS; p++)
            for (int a = 0; a < 256; a++)
                used[p][a] = 1'b0;
    endtask

    initial begin
        wait (tests_may_start);
        if (test_name == "workload") begin
            test_workload();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "frames") begin
            test_frames();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "window") begin
            test_window();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "replay") begin
            test_replay();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "install") begin
            test_install();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "core_reset") begin
            test_core_reset();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "ahb") begin
            test_ahb();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "stats") begin
            test_stats();
            tests_finished++;
        end
    end

    initial begin
        wait (tests_may_start);
        if (test_name == "random") begin
            test_random();
            tests_finished++;
        end
    end

    task automatic run_test();
        clear_used();
        if (!(test_name inside {"workload", "frames", "window", "replay", "install", "core_reset", "ahb", "stats", "random"})) begin
            miss($sformatf("unknown test %s", test_name));
            return;
        end
        tests_may_start = 1'b1;
        wait (tests_finished > 0);
    endtask

    // Replay every forgotten sequence number once, which tells whether its commit landed
    function automatic void probe_forgotten();
        template_defaults();
        foreach (probe_port[i])
            if (installed[probe_port[i]][probe_assoc[i]])
                push_frame(probe_port[i], probe_assoc[i], probe_seq[i], 1'b1);
        probe_port.delete();
        probe_assoc.delete();
        probe_seq.delete();
    endfunction

    // Final report
    task automatic finish_run();
        real gbps;
        real port_rate;
        int  measured;
        for (int p = 0; p < PORTS; p++)
            note($sformatf("port %0d: %0d frames taken, %0d verdicts", p, beat0_count[p], verdict_count[p]));
        note($sformatf("%0d installs, %0d statistics events, longest AHB wait %0d cycles", installs_done, stat_events, ahb_worst_wait));
        note($sformatf("verdicts: %0d pass, %0d tag mismatch, %0d replayed, %0d too old, %0d stale; %0d frames timed for latency",
                       verdict_kinds[4], verdict_kinds[1], verdict_kinds[2], verdict_kinds[3], verdict_kinds[0], latency_frames));
        if (latency_frames == 0) begin
            miss("no frame qualified for the verdict latency figure");
        end else begin
            note($sformatf("worst verdict latency %0d cycles on port %0d, a frame of %0d ciphertext beats, verdict in cycle %0d",
                           worst_latency, worst_port, worst_ncipher, worst_cycle));
            $display("FIGURE verdict_cycles %0d", worst_latency);
        end
        if (test_name == "workload") begin
            gbps = 0.0;
            measured = 0;
            for (int p = 0; p < PORTS; p++) begin
                if (last_verdict[p] > first_verdict[p] && first_verdict[p] >= 0) begin
                    port_rate = 128.0 * real'(blocks_after_first[p]) / (real'(last_verdict[p] - first_verdict[p]) * period_ns);
                    note($sformatf("port %0d: %0d blocks in %0d cycles, %0.2f Gb/s", p, blocks_after_first[p],
                                   last_verdict[p] - first_verdict[p], port_rate));
                    gbps += port_rate;
                    measured++;
                end
            end
            if (measured != PORTS) begin
                miss("throughput not measured on every port");
            end else begin
                gbps = gbps / PORTS;
                $display("FIGURE port_gbps %0.2f", gbps);
                if (gbps < 51.2)
                    miss($sformatf("GHASH input rate %0.2f Gb/s per port, below the 51.2 Gb/s payload rate", gbps));
            end
        end
        if (misses > 0) begin
            $display("BENCH FAIL: %0d misses in test %s", misses, test_name);
            $error("bench misses");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // Main sequence
    longint watchdog_ns = 150000;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
        void'(rand32());
        $display("bench: test %s seed %0d", test_name, seed);
        template_defaults();
        power_up();
        note("out of reset");
        run_test();
        finish_run();
    end

    initial begin
        void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
        #(real'(watchdog_ns));
        miss($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
