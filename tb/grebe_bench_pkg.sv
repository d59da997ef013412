// Grebe-AUTH bench types and models

package grebe_bench_pkg;

    // Window, counts and install flags of one candidate state
    typedef struct packed {
        logic [31:0]  highest;
        logic [127:0] bitmap;
        logic [15:0]  failures;
        logic [15:0]  drops;
        logic         cleared;
        logic         post;
    } window_t;

    // Frame as the bench offers it
    typedef struct {
        logic [7:0]   assoc;
        logic [127:0] header0;
        logic [127:0] header1;
        int           ncipher;
        logic [3:0]   last_bytes;
        logic [127:0] icv;
        logic [127:0] mask;
        int           cipher_base;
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
    } stim_t;

    // Frame as the partition took it
    typedef struct {
        int           stim_index;
        logic [7:0]   assoc;
        logic [127:0] header0;
        logic [31:0]  seq;
        int           ncipher;
        int           octets;
        logic [127:0] key_cur;
        logic [127:0] key_prev;
        logic [127:0] hash_cur;
        logic [127:0] hash_prev;
        logic [127:0] icv;
        logic [127:0] mask;
        bit           complete;
        bit           has_mask;
        bit           icv_prompt;
        longint       t_beat0;
        longint       t_beat1;
        longint       t_lastc;
        longint       t_done;
        longint       t_mask;
    } frame_t;

    // Multiply in GF(2^128), bit-serial in GCM bit order
    function automatic logic [127:0] gf_mult(logic [127:0] x, logic [127:0] y);
        /* verilator no_inline_task */
        logic [127:0] z;
        logic [127:0] v;
        z = '0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127 - i])
                z = z ^ v;
            if (v[0])
                v = (v >> 1) ^ {8'he1, 120'd0};
            else
                v = v >> 1;
        end
        return z;
    endfunction

    function automatic logic [127:0] ghash_step(logic [127:0] y, logic [127:0] block, logic [127:0] h);
        /* verilator no_inline_task */
        return gf_mult(y ^ block, h);
    endfunction

    // Zero the bytes past the valid ones, 0 meaning all 16
    function automatic logic [127:0] keep_bytes(logic [127:0] beat, logic [3:0] bytes);
        /* verilator no_inline_task */
        logic [127:0] keep;
        if (bytes == 4'd0)
            return beat;
        keep = '0;
        for (int i = 0; i < 16; i++)
            if (i < bytes)
                keep[127 - 8 * i -: 8] = 8'hff;
        return beat & keep;
    endfunction

    function automatic int beat_octets(logic [3:0] bytes);
        return (bytes == 4'd0) ? 16 : int'(bytes);
    endfunction

    function automatic logic [127:0] length_block(int octets);
        logic [63:0] bits;
        bits = 64'(octets) * 64'd8;
        return {64'd256, bits};
    endfunction

    // Judge one frame against a window state, as the interface's window rules say
    function automatic void judge(inout window_t w, input logic [31:0] seq, input bit good,
                                  output bit pass, output logic [1:0] code);
        /* verilator no_inline_task */
        logic [31:0] behind;
        logic [31:0] shift;
        pass = 1'b0;
        code = 2'd0;
        if (!good) begin
            code = 2'd1;
            if (w.failures != 16'hffff)
                w.failures = w.failures + 16'd1;
            return;
        end
        if (seq > w.highest) begin
            shift = seq - w.highest;
            if (shift >= 32'd128)
                w.bitmap = 128'd1;
            else
                w.bitmap = (w.bitmap << shift) | 128'd1;
            w.highest = seq;
            pass = 1'b1;
            return;
        end
        behind = w.highest - seq;
        if (behind <= 32'd127) begin
            if (w.bitmap[behind[6:0]]) begin
                code = 2'd2;
                if (w.drops != 16'hffff)
                    w.drops = w.drops + 16'd1;
            end else begin
                w.bitmap[behind[6:0]] = 1'b1;
                pass = 1'b1;
            end
            return;
        end
        code = 2'd3;
        if (w.drops != 16'hffff)
            w.drops = w.drops + 16'd1;
    endfunction

    function automatic window_t cleared_window();
        window_t w;
        w.highest = '0;
        w.bitmap = 128'd1;
        w.failures = '0;
        w.drops = '0;
        w.cleared = 1'b1;
        w.post = 1'b0;
        return w;
    endfunction

    function automatic logic [63:0] count_word(window_t w);
        return {w.highest, w.failures, w.drops};
    endfunction

    function automatic string verdict_text(bit pass, logic [1:0] code);
        if (pass)
            return (code == 2'd0) ? "pass" : $sformatf("pass with code %0d", code);
        case (code)
            2'd0: return "stale";
            2'd1: return "tag mismatch";
            2'd2: return "replayed";
            default: return "too old";
        endcase
    endfunction

endpackage
