// APB3 slave on pclk_root that passes each access to the core clock by a four-phase handshake.

module voq_apb_bridge (
    input  logic        pclk_root,
    input  logic        apb_reset,
    input  logic        core_reset_apb,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Handshake to voq_apb_regs
    output logic        request,
    output logic [11:0] request_address,      // held while request is high
    output logic        request_write,        // held while request is high
    output logic [7:0]  request_write_data,   // held while request is high
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_data,     // held by the core while acknowledge is high
    input  logic        acknowledge_error     // held by the core while acknowledge is high
);

    typedef enum logic [1:0] {
        IDLE,      // no access, or an access waiting for the last handshake to close
        REQUEST,   // request high until the acknowledge is seen
        RELEASE,   // request low until the acknowledge falls
        RESPOND    // apb_pready high
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        request_next;
    logic        complete;
    logic        fail;
    logic        acknowledge_seen;
    logic        core_reset_seen;
    logic [31:0] response_data;
    logic        response_error;

    // SYNCHRONIZED INPUTS
    voq_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clock    (pclk_root),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // core_reset_apb rises asynchronously. It passes two flops, as the
    // acknowledge does, so that an acknowledge sampled by the first stage no
    // later than the core reset wins over it.
    voq_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clock    (pclk_root),
        .data_in  (core_reset_apb),
        .data_out (core_reset_seen)
    );

    // NEXT STATE
    // An access is taken on apb_psel alone, so that one whose setup phase fell
    // in the last cycles of the bridge's own reset is taken in its access
    // phase. apb_penable is then not needed.
    always_comb begin
        state_next = state;
        request_next = request;
        complete = 1'b0;
        fail = 1'b0;

        case (state)
            // An access that finds the acknowledge of an earlier request still
            // high, after a reset of either side, waits here for it to fall.
            IDLE: begin
                if (apb_psel) begin
                    if (core_reset_seen) begin
                        state_next = RESPOND;
                        complete = 1'b1;
                        fail = 1'b1;
                    end else if (!acknowledge_seen) begin
                        state_next = REQUEST;
                        request_next = 1'b1;
                    end
                end
            end

            REQUEST: begin
                if (acknowledge_seen) begin
                    state_next = RELEASE;
                    request_next = 1'b0;
                end else if (core_reset_seen) begin
                    state_next = RESPOND;
                    request_next = 1'b0;
                    complete = 1'b1;
                    fail = 1'b1;
                end
            end

            RELEASE: begin
                if (!acknowledge_seen) begin
                    state_next = RESPOND;
                    complete = 1'b1;
                    fail = response_error;
                end
            end

            RESPOND: begin
                state_next = IDLE;
            end
        endcase
    end

    // STATE
    always_ff @(posedge pclk_root) begin
        if (apb_reset) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            state <= state_next;
            request <= request_next;
        end
    end

    // HELD REQUEST
    // No reset, so that an APB reset never changes fields that the core may
    // be sampling. Write data is held only in bits 7:0, the widest writable
    // field.
    always_ff @(posedge pclk_root) begin
        if ((state == IDLE) && apb_psel) begin
            request_address <= apb_paddr;
            request_write <= apb_pwrite;
            request_write_data <= apb_pwdata[7:0];
        end
    end

    // HELD RESPONSE
    always_ff @(posedge pclk_root) begin
        if ((state == REQUEST) && acknowledge_seen) begin
            response_data <= acknowledge_data;
            response_error <= acknowledge_error;
        end
    end

    // APB OUTPUTS
    // apb_pready and apb_pslverr are the only flops here with an asynchronous
    // clear, so that they are low for as long as presetn is, including the
    // cycle in which it falls.
    always_ff @(posedge pclk_root or posedge apb_reset) begin
        if (apb_reset) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= complete;
            apb_pslverr <= complete & fail;
        end
    end

    always_ff @(posedge pclk_root) begin
        if (apb_reset) begin
            apb_prdata <= '0;
        end else if (complete && !fail && !request_write) begin
            apb_prdata <= response_data;
        end else begin
            apb_prdata <= '0;
        end
    end

endmodule
