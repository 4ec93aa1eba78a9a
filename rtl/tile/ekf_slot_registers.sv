// ============================================================================
// ekf_slot_registers.sv : step registers of one track slot
// ============================================================================

module ekf_slot_registers
    import ekf_issue_pkg::*;
#(
    parameter int CONFIG = 1,
    parameter int SLOT   = 0
) (
    input  logic                clk,

    input  logic                bus_valid [BUS_COUNT],
    input  logic [1:0]          bus_slot  [BUS_COUNT],
    input  logic [6:0]          bus_dest  [BUS_COUNT],
    input  logic signed [47:0]  bus_value [BUS_COUNT],

    input  logic                disk_write,
    input  logic signed [23:0]  disk_value [REGISTER_COUNT],
    input  logic                load_enable [REGISTER_COUNT],
    input  logic signed [23:0]  load_value [REGISTER_COUNT],

    output logic signed [23:0]  read_value [REGISTER_COUNT],
    output logic signed [47:0]  det_value
);

    // A step register whose value is dead before the next slot's step writes
    // it is shared by all slots. Slot 0 holds it, and the engine reads it there
    // for every slot.
    for (genvar i = 0; i < REGISTER_COUNT; i++) begin : g_register
        localparam int WIDTH  = REGISTER_WIDTH[i];
        localparam int WRITER = REGISTER_WRITER[register_cell(CONFIG, i)];
        localparam int KIND   = REGISTER_KIND[i];
        localparam bit SHARED = REGISTER_SHARED[register_cell(CONFIG, i)] != 0;

        if (SHARED && SLOT != 0) begin : g_elsewhere
            if (i == REG_DET) begin : g_det
                assign det_value = '0;
            end
            assign read_value[i] = '0;
        end else begin : g_here
            logic signed [WIDTH-1:0]    value;

            if (KIND == KIND_DISK) begin : g_disk
                always_ff @(posedge clk) begin
                    if (disk_write) begin
                        value <= disk_value[i][WIDTH-1:0];
                    end
                end
            end else begin : g_written
                logic hit;

                assign hit = bus_valid[WRITER] && (SHARED || bus_slot[WRITER] == 2'(SLOT)) && (bus_dest[WRITER] == 7'(i));

                if (KIND == KIND_TRACK) begin : g_track
                    always_ff @(posedge clk) begin
                        if (load_enable[i]) begin
                            value <= load_value[i][WIDTH-1:0];
                        end else if (hit) begin
                            value <= bus_value[WRITER][WIDTH-1:0];
                        end
                    end
                end else begin : g_step
                    always_ff @(posedge clk) begin
                        if (hit) begin
                            value <= bus_value[WRITER][WIDTH-1:0];
                        end
                    end
                end
            end

            if (i == REG_DET) begin : g_det
                assign det_value     = value;
                assign read_value[i] = '0;
            end else begin : g_read
                assign read_value[i] = 24'(value);
            end
        end
    end

endmodule
