// ============================================================================
// ekf_registers.sv : register map and memory access on the core clock
// ============================================================================

module ekf_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        channel_reset_n,

    // requests from the AXI clock
    input  logic        write_request,
    input  logic [13:0] write_address,
    input  logic [31:0] write_data,
    input  logic        write_strobe_full,
    output logic        write_done,
    output logic        write_error,
    input  logic        read_request,
    input  logic [13:0] read_address,
    output logic        read_done,
    output logic        read_error,
    output logic [31:0] read_data,

    // configuration
    output logic        enable,
    output logic [95:0] initial_covariance,

    // status and counts
    input  logic        idle,
    input  logic        aligned,
    input  logic        track_sent,
    input  logic        beyond_error,
    input  logic [4:0]  stub_overflow,
    input  logic [2:0]  discard_count,

    // memory access
    output logic        memory_access,
    output logic        memory_write,
    output logic        memory_field,
    output logic        memory_high,
    output logic [7:0]  memory_index,
    output logic [31:0] memory_data,
    input  logic [63:0] geometry_data,
    input  logic [31:0] field_data
);

    typedef enum logic [1:0] {
        READY,
        MEMORY_READ,
        MEMORY_DATA
    } state_t;

    state_t      state;
    logic        write_pending;
    logic        read_pending;
    logic [31:0] tracks;
    logic [31:0] errors;
    logic [31:0] discards;
    logic [23:0] initial_p [4];
    logic        status_idle;
    logic [2:0]  error_count;
    logic [2:0]  error_step;
    logic [2:0]  discard_step;
    logic        track_step;

    logic        write_registers;
    logic        write_geometry;
    logic        write_field;
    logic        read_registers;
    logic        read_geometry;
    logic        read_field;
    logic [31:0] register_value;
    logic        register_known;
    logic        register_writable;
    logic        start_write;
    logic        start_read;
    logic        memory_writable;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    assign write_registers = write_address[13:4] == 10'd0;
    assign write_geometry  = write_address[13:9] == 5'b00010;
    assign write_field     = write_address[13:8] == 6'b001000;
    assign read_registers  = read_address[13:4] == 10'd0;
    assign read_geometry   = read_address[13:9] == 5'b00010;
    assign read_field      = read_address[13:8] == 6'b001000;

    assign memory_writable   = (write_geometry | write_field) & status_idle;
    assign register_writable = write_registers
                             & ((write_address[3:0] == 4'd0) | (write_address[3:2] == 2'b10));

    always_comb begin
        register_known = 1'b1;
        case (read_address[3:0])
            4'd0:    register_value = {31'd0, enable};
            4'd1:    register_value = {30'd0, aligned, status_idle};
            4'd2:    register_value = tracks;
            4'd3:    register_value = errors;
            4'd4:    register_value = discards;
            4'd8:    register_value = {8'd0, initial_p[0]};
            4'd9:    register_value = {8'd0, initial_p[1]};
            4'd10:   register_value = {8'd0, initial_p[2]};
            4'd11:   register_value = {8'd0, initial_p[3]};
            default: begin
                register_value = 32'd0;
                register_known = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------

    // Each request is taken once into a pending flag, so it still acts if the
    // AXI side drops it in a reset. The flags follow the AXI reset alone.
    assign start_write = (state == READY) & write_pending;
    assign start_read  = (state == READY) & read_pending & !write_pending;

    always_ff @(posedge clk) begin
        if (!channel_reset_n) begin
            write_pending <= 1'b0;
            write_done    <= 1'b0;
            write_error   <= 1'b0;
        end else begin
            if (write_request && !write_pending && !write_done) begin
                write_pending <= 1'b1;
            end
            if (start_write) begin
                write_pending <= 1'b0;
                write_done    <= 1'b1;
                write_error   <= !write_strobe_full | !(register_writable | memory_writable);
            end else if (!write_request && !write_pending) begin
                write_done <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!channel_reset_n) begin
            state        <= READY;
            read_pending <= 1'b0;
            read_done    <= 1'b0;
            read_error   <= 1'b0;
            read_data    <= 32'd0;
        end else begin
            if (read_request && !read_pending && !read_done) begin
                read_pending <= 1'b1;
            end
            case (state)
                READY: begin
                    if (start_read) begin
                        if ((read_geometry || read_field) && status_idle) begin
                            state <= MEMORY_READ;
                        end else begin
                            read_pending <= 1'b0;
                            read_done    <= 1'b1;
                            read_error   <= !(read_registers & register_known);
                            read_data    <= register_value;
                        end
                    end else if (!read_request && !read_pending) begin
                        read_done <= 1'b0;
                    end
                end
                MEMORY_READ: begin
                    state <= MEMORY_DATA;
                end
                default: begin
                    state        <= READY;
                    read_pending <= 1'b0;
                    read_done    <= 1'b1;
                    read_error   <= 1'b0;
                    read_data    <= !read_field ? (read_address[0] ? geometry_data[63:32]
                                                                    : geometry_data[31:0])
                                                : field_data;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Memory access
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!channel_reset_n) begin
            memory_access <= 1'b0;
        end else begin
            memory_access <= (start_write & write_strobe_full & (write_geometry | write_field)
                              & status_idle)
                           | (start_read & (read_geometry | read_field) & status_idle);
        end
    end

    always_ff @(posedge clk) begin
        if (start_write) begin
            memory_write <= 1'b1;
            memory_field <= write_field;
            memory_high  <= write_address[0];
            memory_index <= write_field ? write_address[7:0] : write_address[8:1];
            memory_data  <= write_data;
        end else if (start_read) begin
            memory_write <= 1'b0;
            memory_field <= read_field;
            memory_high  <= read_address[0];
            memory_index <= read_field ? read_address[7:0] : read_address[8:1];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                initial_p[i] <= 24'd0;
            end
        end else if (start_write && write_strobe_full && register_writable) begin
            if (write_address[3:0] == 4'd0) begin
                enable <= write_data[0];
            end else begin
                initial_p[write_address[1:0]] <= write_data[23:0];
            end
        end
    end

    assign initial_covariance = {initial_p[0], initial_p[1], initial_p[2], initial_p[3]};

    // ------------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------------

    always_comb begin
        error_count = {2'd0, beyond_error};
        for (int d = 0; d < 5; d++) begin
            error_count = error_count + {2'd0, stub_overflow[d]};
        end
    end

    // Counts are registered once before they are added, to keep the event
    // logic and the 32-bit adders in separate cycles.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status_idle  <= 1'b0;
            track_step   <= 1'b0;
            error_step   <= 3'd0;
            discard_step <= 3'd0;
            tracks       <= 32'd0;
            errors       <= 32'd0;
            discards     <= 32'd0;
        end else begin
            status_idle  <= idle;
            track_step   <= track_sent;
            error_step   <= error_count;
            discard_step <= discard_count;
            tracks       <= tracks + {31'd0, track_step};
            errors       <= errors + {29'd0, error_step};
            discards     <= discards + {29'd0, discard_step};
        end
    end

endmodule
