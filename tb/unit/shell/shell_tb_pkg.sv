// ============================================================================
// shell_tb_pkg.sv : shared error count of the tile shell bench
// ============================================================================

package shell_tb_pkg;

    int errors = 0;

    function automatic void fail(input string message);
        $display("BENCH FAIL %s", message);
        errors++;
    endfunction

endpackage
