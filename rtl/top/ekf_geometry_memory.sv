// ============================================================================
// ekf_geometry_memory.sv : module geometry SRAM with low-word holding register
// ============================================================================

module ekf_geometry_memory (
    input  logic        clk,
    input  logic        reset_n,

    // feeder lookup
    input  logic        lookup,
    input  logic [7:0]  lookup_address,

    // register access
    input  logic        access,
    input  logic        access_write,
    input  logic        access_high,
    input  logic [7:0]  access_index,
    input  logic [31:0] access_data,

    output logic [63:0] read_data
);

    logic [31:0] low_word;
    logic        hold_low;
    logic        enable;
    logic        write;

    // A low-word write only loads the holding register, because the macro has
    // no write mask.
    assign hold_low = access & access_write & !access_high;
    assign enable   = lookup | (access & !hold_low);
    assign write    = access & access_write;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            low_word <= 32'd0;
        end else if (hold_low) begin
            low_word <= access_data;
        end
    end

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (access ? access_index : lookup_address),
        .wd_in   ({access_data, low_word}),
        .rd_out  (read_data)
    );

endmodule
