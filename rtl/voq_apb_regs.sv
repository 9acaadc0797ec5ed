// APB registers on clk_free and the core side of the APB handshake.

module voq_apb_regs #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk_free,
    input  logic        core_reset,
    input  logic        apb_reset_core,

    // Handshake from voq_apb_bridge
    input  logic        request,
    input  logic [11:0] request_address,
    input  logic        request_write,
    input  logic [7:0]  request_write_data,
    output logic        acknowledge,
    output logic [31:0] acknowledge_data,
    output logic        acknowledge_error,

    // Core
    input  logic        event_beat_stored,
    input  logic        event_eop_stored,
    input  logic        event_drop,
    input  logic        event_bad_beat,
    input  logic        event_cell_out,
    input  logic [27:0] queue_status,
    output logic [7:0]  hbm_base,
    output logic [5:0]  queue_select
);

    localparam logic [9:0] WORD_ID           = 10'h000;
    localparam logic [9:0] WORD_HBM_BASE     = 10'h001;
    localparam logic [9:0] WORD_STATUS       = 10'h002;
    localparam logic [9:0] WORD_DROP_COUNT   = 10'h003;
    localparam logic [9:0] WORD_EOP_COUNT    = 10'h004;
    localparam logic [9:0] WORD_BEAT_COUNT   = 10'h005;
    localparam logic [9:0] WORD_CELL_COUNT   = 10'h006;
    localparam logic [9:0] WORD_QUEUE_SELECT = 10'h007;
    localparam logic [9:0] WORD_QUEUE_STATUS = 10'h008;

    localparam logic [31:0] ID_VALUE = {24'h564F51, 8'(NUM_QUEUES)};

    logic        request_seen;
    logic        request_armed;
    logic        access;
    logic [9:0]  word;
    logic        listed;
    logic        writable;
    logic        error;
    logic [31:0] read_value;
    logic        write_enable;
    logic [1:0]  status_clear;
    logic        status_drop;
    logic        status_bad_beat;
    logic [31:0] drop_count;
    logic [31:0] eop_count;
    logic [31:0] beat_count;
    logic [31:0] cell_count;
    logic [31:0] both_reset_history;   // one bit for each cycle of both resets

    // HANDSHAKE
    voq_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clock    (clk_free),
        .data_in  (request),
        .data_out (request_seen)
    );

    // A request that is still high when the core leaves reset belongs to an
    // access the APB side has already failed, so it must be seen low first.
    assign access = request_seen & request_armed & ~acknowledge;

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            request_armed <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_armed <= request_armed | ~request_seen;
            acknowledge <= access | (acknowledge & request_seen);
        end
    end

    // DECODE
    assign word = request_address[11:2];

    always_comb begin
        listed = 1'b1;
        writable = 1'b0;
        read_value = '0;

        case (word)
            WORD_ID: begin
                read_value = ID_VALUE;
            end
            WORD_HBM_BASE: begin
                writable = 1'b1;
                read_value[7:0] = hbm_base;
            end
            WORD_STATUS: begin
                writable = 1'b1;
                read_value[0] = status_drop;
                read_value[1] = status_bad_beat;
            end
            WORD_DROP_COUNT: begin
                read_value = drop_count;
            end
            WORD_EOP_COUNT: begin
                read_value = eop_count;
            end
            WORD_BEAT_COUNT: begin
                read_value = beat_count;
            end
            WORD_CELL_COUNT: begin
                read_value = cell_count;
            end
            WORD_QUEUE_SELECT: begin
                writable = 1'b1;
                read_value[5:0] = queue_select;
            end
            WORD_QUEUE_STATUS: begin
                read_value[27:0] = queue_status;
            end
            default: begin
                listed = 1'b0;
            end
        endcase
    end

    assign error = (request_address[1:0] != 2'b00) | ~listed | (request_write & ~writable);
    assign write_enable = access & request_write & ~error;

    // HELD RESPONSE
    // No reset, so that a core reset never changes data that the APB side
    // may be sampling.
    always_ff @(posedge clk_free) begin
        if (access) begin
            acknowledge_data <= error ? '0 : read_value;
            acknowledge_error <= error;
        end
    end

    // HBM_BASE
    // Cleared only by the power-up reset, in which both resets are held
    // together for 40 ns. The clear waits for 32 clk_free cycles (30 ns) of
    // both, so two resets that overlap for less than about 28 ns each act
    // alone. A shift register rather than a counter is used, so that it also
    // settles from unknown flops at power-up.
    always_ff @(posedge clk_free) begin
        if (core_reset && apb_reset_core) begin
            both_reset_history <= {both_reset_history[30:0], 1'b1};
        end else begin
            both_reset_history <= '0;
        end
    end

    always_ff @(posedge clk_free) begin
        if (both_reset_history[31]) begin
            hbm_base <= '0;
        end else if (write_enable && (word == WORD_HBM_BASE)) begin
            hbm_base <= request_write_data;
        end
    end

    // QUEUE_SELECT
    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            queue_select <= '0;
        end else if (write_enable && (word == WORD_QUEUE_SELECT)) begin
            queue_select <= request_write_data[5:0];
        end
    end

    // STATUS
    // An event in the cycle of a clearing write sets its bit again.
    assign status_clear = (write_enable && (word == WORD_STATUS)) ? request_write_data[1:0] : 2'b00;

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            status_drop <= 1'b0;
            status_bad_beat <= 1'b0;
        end else begin
            status_drop <= event_drop | (status_drop & ~status_clear[0]);
            status_bad_beat <= event_bad_beat | (status_bad_beat & ~status_clear[1]);
        end
    end

    // COUNTERS
    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            drop_count <= '0;
            eop_count <= '0;
            beat_count <= '0;
            cell_count <= '0;
        end else begin
            drop_count <= drop_count + 32'(event_drop);
            eop_count <= eop_count + 32'(event_eop_stored);
            beat_count <= beat_count + 32'(event_beat_stored);
            cell_count <= cell_count + 32'(event_cell_out);
        end
    end

endmodule
