// ============================================================================
// ekf_field_memory.sv : field correction SRAM per r-z bin
// ============================================================================

module ekf_field_memory (
    input  logic        clk,

    // feeder lookup
    input  logic        lookup,
    input  logic [7:0]  lookup_address,

    // register access
    input  logic        access,
    input  logic        access_write,
    input  logic [7:0]  access_index,
    input  logic [31:0] access_data,

    output logic [31:0] read_data
);

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (lookup | access),
        .we_in   (access & access_write),
        .addr_in (access ? access_index : lookup_address),
        .wd_in   (access_data),
        .rd_out  (read_data)
    );

endmodule
