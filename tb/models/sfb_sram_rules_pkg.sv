// SRAM usage rules

package sfb_sram_rules_pkg;

    // Block state, set by the testbench
    bit  armed = 1'b0;
    bit  core_reset = 1'b0;
    real core_reset_ns = 0.0;
    bit  idle = 1'b0;

    // Macro edges at which each rule was checked
    longint reset_edges = 0;
    longint collision_edges = 0;
    longint write_read_edges = 0;
    longint idle_edges = 0;
    int     errors = 0;

    function automatic void violation(real t, string macro, string rule, string pins);
        errors++;
        if (errors <= 40) $display("ERROR [%0.1f ns] %s: %s (%s)", t, macro, rule, pins);
        if (errors == 40) $display("ERROR further SRAM rule errors are counted, not printed");
    endfunction

    function automatic string summary();
        return $sformatf("SRAM rules: reset %0d edges, collision %0d edges (%0d with a write and a read), idle %0d edges, %0d violations",
                         reset_edges, collision_edges, write_read_edges, idle_edges, errors);
    endfunction

endpackage
