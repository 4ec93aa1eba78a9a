// ============================================================================
// ekf_booth.sv : radix-4 Booth partial products of a 24x18 product
// ============================================================================

module ekf_booth #(
    parameter int WIDTH = 43
) (
    input  logic signed [23:0] a,
    input  logic [8:0]         one,
    input  logic [8:0]         two,
    input  logic [8:0]         negative,
    output logic [WIDTH-1:0]   rows [9],
    output logic [WIDTH-1:0]   correction
);

    // Each row holds its digit times a with the sign bit inverted, which
    // adds 2**24 to the row. The correction word takes those offsets back
    // and adds the 1 that completes each negated row.
    function automatic logic [WIDTH-1:0] offsets();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < 9; i++) begin
            total = total + (WIDTH'(1) << (24 + 2 * i));
        end
        return -total;
    endfunction

    localparam logic [WIDTH-1:0] OFFSETS = offsets();

    logic [WIDTH-1:0]   negations;

    for (genvar i = 0; i < 9; i++) begin : g_row
        logic signed [24:0] magnitude;
        logic signed [24:0] selected;

        assign magnitude = one[i] ? 25'(a) : (two[i] ? {a, 1'b0} : '0);
        assign selected  = magnitude ^ {25{negative[i]}};
        assign rows[i]   = WIDTH'({!selected[24], selected[23:0]}) << (2 * i);

        assign negations[2*i]   = negative[i];
        assign negations[2*i+1] = 1'b0;
    end

    assign negations[WIDTH-1:18] = '0;
    assign correction            = OFFSETS | negations;

endmodule
