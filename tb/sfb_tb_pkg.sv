// Limpet-SFB testbench support

package sfb_tb_pkg;

    // Value of a register as seen from the ring, with the windows in which each
    // change may or may not be visible yet. Times are in ns.
    class track;
        typedef struct {
            logic [15:0] value;
            logic [15:0] known;
            real         lo;
            real         settle;
        } change_t;

        logic [15:0] base_value;
        logic [15:0] base_known;
        change_t     changes[$];

        function new(logic [15:0] value = '0);
            base_value = value;
            base_known = '1;
        endfunction

        // Set a value that every read from now on sees
        function void force_value(logic [15:0] value);
            changes.delete();
            base_value = value;
            base_known = '1;
        endfunction

        // Record a change that becomes visible somewhere between lo and settle
        function void set(logic [15:0] value, real lo, real settle, logic [15:0] known = '1);
            change_t c;
            c.value = value;
            c.known = known;
            c.lo = lo;
            c.settle = (settle < lo) ? lo : settle;
            changes.push_back(c);
        endfunction

        // Expected value at time t, and the bits that must match
        function void expect_at(real t, output logic [15:0] value, output logic [15:0] mask);
            value = base_value;
            mask = base_known;
            foreach (changes[i]) begin
                if (t >= changes[i].settle) begin
                    value = changes[i].value;
                    mask = changes[i].known;
                end else if (t >= changes[i].lo) begin
                    mask &= changes[i].known & ~(value ^ changes[i].value);
                end
            end
        endfunction

        function logic [15:0] latest();
            if (changes.size() == 0) return base_value;
            return changes[changes.size() - 1].value;
        endfunction

        function void prune(real now, real horizon);
            while (changes.size() > 0 && changes[0].settle < now - horizon) begin
                base_value = changes[0].value;
                base_known = changes[0].known;
                void'(changes.pop_front());
            end
        endfunction
    endclass

    // Small generator so that a seed gives the same stimulus in every simulator
    class prng;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
            if (state == 0) state = 1;
            void'(next());
            void'(next());
        endfunction

        function int unsigned next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return int'((state * 64'h2545F4914F6CDD1D) >> 32);
        endfunction

        // Uniform in lo..hi
        function int range(int lo, int hi);
            if (hi <= lo) return lo;
            return lo + int'(next() % (hi - lo + 1));
        endfunction

        function bit chance(int percent);
            return int'(next() % 100) < percent;
        endfunction

        function logic [15:0] word();
            return next() >> 8;
        endfunction
    endclass

endpackage
