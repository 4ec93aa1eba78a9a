// ============================================================================
// ekf_adder.sv : Kogge-Stone carry-propagate adder
// ============================================================================

module ekf_adder #(
    parameter int WIDTH = 43
) (
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH:0]   carries
);

    localparam int LEVELS = $clog2(WIDTH + 1);

    // Bit 0 of each level stands for the carry in, so that bit i + 1 of the
    // last level is the carry out of bit i.
    logic [WIDTH:0] generate_bits [LEVELS + 1];
    logic [WIDTH:0] propagate_bits [LEVELS + 1];

    assign generate_bits[0]  = {x & y, carry_in};
    assign propagate_bits[0] = {x ^ y, 1'b0};

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
            if (i >= (1 << l)) begin : g_merge
                assign generate_bits[l+1][i]  = generate_bits[l][i] || (propagate_bits[l][i] && generate_bits[l][i - (1 << l)]);
                assign propagate_bits[l+1][i] = propagate_bits[l][i] && propagate_bits[l][i - (1 << l)];
            end else begin : g_pass
                assign generate_bits[l+1][i]  = generate_bits[l][i];
                assign propagate_bits[l+1][i] = propagate_bits[l][i];
            end
        end
    end

    assign carries = generate_bits[LEVELS];
    assign sum     = propagate_bits[0][WIDTH:1] ^ carries[WIDTH-1:0];

endmodule
