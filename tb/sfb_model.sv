// Limpet-SFB reference model

package sfb_model_pkg;

    localparam int POSITIONS = 256;
    localparam int BANKS = 8;
    localparam int WORDS = 512;

    typedef struct {
        bit          taken;       // position n of a frame, so an output follows
        bit          framing;     // early start or missing start
        bit          first_start;
        int          ended_at;    // samples of the frame that an early start ended
        int          position;
        int          commutator;
        int          sum_i;       // completed sums, Q1.15
        int          sum_q;
    } take_t;

    typedef struct {
        int gain;     // Q2.14
        int phase;    // Q2.14
        int dc_i;     // Q1.15
        int dc_q;     // Q1.15
    } iq_t;

    function automatic int sat(longint value, int bits);
        longint high = (longint'(1) <<< (bits - 1)) - 1;
        longint low = -(longint'(1) <<< (bits - 1));
        if (value > high) return int'(high);
        if (value < low) return int'(low);
        return int'(value);
    endfunction

    // Arithmetic shift right that floors for negative values
    function automatic longint asr(longint value, int shift);
        return value >>> shift;
    endfunction

    function automatic int product(int h, int x);
        return sat(asr(longint'(h) * longint'(x) + (longint'(1) <<< 14), 15), 16);
    endfunction

    function automatic int out14(int sum);
        return sat(asr(longint'(sum) + 2, 2), 14);
    endfunction

    function automatic int signed16(logic [15:0] code);
        return int'($signed(code));
    endfunction

    function automatic iq_t iq_reset();
        iq_t p;
        p.gain = 16384;
        p.phase = 0;
        p.dc_i = 0;
        p.dc_q = 0;
        return p;
    endfunction

    // Final-revision correction followed by the output rounding
    function automatic void output_sample(input int sum_i, input int sum_q, input bit final_rev,
                                   input iq_t p, output int y_i, output int y_q);
        int corr_i = sum_i;
        int corr_q = sum_q;
        if (final_rev) begin
            corr_i = sat(longint'(sum_i) + p.dc_i, 16);
            corr_q = sat(asr(longint'(p.gain) * sum_q + longint'(p.phase) * sum_i
                             + (longint'(p.dc_q) <<< 14) + (longint'(1) <<< 13), 14), 16);
        end
        y_i = out14(corr_i);
        y_q = out14(corr_q);
    endfunction

    class sfb_model;
        bit final_rev;
        logic [31:0] coef [WORDS];
        int bank_i [BANKS][POSITIONS];
        int bank_q [BANKS][POSITIONS];
        bit streaming;
        int count;        // samples taken in the current frame, 256 once it is complete
        int commutator;
        int product_saturations;
        int sum_saturations;

        function new(bit final_rev = 0);
            this.final_rev = final_rev;
            foreach (coef[w]) coef[w] = '0;
            product_saturations = 0;
            sum_saturations = 0;
            clear();
        endfunction

        function void write_word(int w, logic [31:0] data);
            coef[w] = data;
        endfunction

        // Tap k of the symmetric prototype, h[1024..2047] mirrored
        function int tap(int k);
            int m = (k < 1024) ? k : 2047 - k;
            if (m < WORDS) return signed16(coef[m][15:0]);
            return signed16(coef[m - WORDS][31:16]);
        endfunction

        function void clear();
            for (int b = 0; b < BANKS; b++)
                for (int n = 0; n < POSITIONS; n++) begin
                    bank_i[b][n] = 0;
                    bank_q[b][n] = 0;
                end
            streaming = 0;
            count = 0;
            commutator = 0;
        endfunction

        // Core reset and every rise of ENABLE clear the banks and wait for a frame start
        function void reset();
            clear();
        endfunction

        function void enable();
            clear();
        endfunction

        function int accumulate(int sum, int p);
            longint exact = longint'(sum) + p;
            if (exact > 32767 || exact < -32768) sum_saturations++;
            return sat(exact, 16);
        endfunction

        // One taken sample: frame table, then the eight updates of its branch
        function take_t take(bit start, int x_i, int x_q);
            take_t r;
            r.taken = 0;
            r.framing = 0;
            r.first_start = 0;
            r.ended_at = 0;
            r.position = -1;
            r.commutator = commutator;
            r.sum_i = 0;
            r.sum_q = 0;

            if (!streaming) begin
                if (!start) return r;
                streaming = 1;
                commutator = 0;
                count = 0;
                r.first_start = 1;
            end else if (start) begin
                if (count < POSITIONS) begin
                    r.framing = 1;
                    r.ended_at = count;
                end
                commutator = (commutator + 1) % BANKS;
                count = 0;
            end else if (count == POSITIONS) begin
                r.framing = 1;
                return r;
            end

            r.taken = 1;
            r.position = count;
            r.commutator = commutator;
            count++;

            for (int t = BANKS - 1; t >= 0; t--) begin
                int b = (commutator + t) % BANKS;
                int h = tap(r.position + POSITIONS * t);
                if (h == -32768 && (x_i == -32768 || x_q == -32768)) product_saturations++;
                bank_i[b][r.position] = accumulate(bank_i[b][r.position], product(h, x_i));
                bank_q[b][r.position] = accumulate(bank_q[b][r.position], product(h, x_q));
            end

            r.sum_i = bank_i[commutator][r.position];
            r.sum_q = bank_q[commutator][r.position];
            bank_i[commutator][r.position] = 0;
            bank_q[commutator][r.position] = 0;
            return r;
        endfunction
    endclass

endpackage
