// Head banks, with dequeue reads ahead of head writes.

module voq_head_cache #(
    parameter int CELL_ENTRIES = 4,
    parameter int RETURN_ENTRIES = 3
) (
    input  logic                              gclk_out,
    input  logic                              core_reset,
    input  logic                              open_out,

    // Dequeue read, issued at the next edge
    input  logic                              read_valid,
    input  logic [1:0]                        read_bank,
    input  logic [5:0]                        read_queue,
    output logic [3:0][255:0]                 read_data,

    // Returned cells
    input  logic [RETURN_ENTRIES-1:0]         return_offer,
    input  logic [RETURN_ENTRIES-1:0][5:0]    return_queue,
    input  logic [RETURN_ENTRIES-1:0][1:0]    return_slot,
    input  logic [RETURN_ENTRIES-1:0][255:0]  return_data,
    output logic [RETURN_ENTRIES-1:0]         return_taken,
    output logic [RETURN_ENTRIES-1:0]         return_take_now,

    // Moved cells
    input  logic [CELL_ENTRIES-1:0]           move_offer,
    input  logic [CELL_ENTRIES-1:0][5:0]      move_queue,
    input  logic [CELL_ENTRIES-1:0][1:0]      move_slot,
    input  logic [CELL_ENTRIES-1:0][255:0]    cell_data,
    output logic [CELL_ENTRIES-1:0]           move_taken,
    output logic [CELL_ENTRIES-1:0]           move_take_now,

    // Valid bits set at this edge, one write a bank
    output logic [3:0]                        head_write,
    output logic [3:0][5:0]                   head_write_queue,
    output logic [3:0][1:0]                   head_write_slot,

    output logic                              busy
);

    localparam int SOURCES = RETURN_ENTRIES + CELL_ENTRIES;

    logic [SOURCES-1:0]        offer;
    logic [SOURCES-1:0][5:0]   source_queue;
    logic [SOURCES-1:0][1:0]   source_slot;
    logic [SOURCES-1:0][1:0]   source_bank;
    logic [SOURCES-1:0]        chosen;
    logic [3:0][255:0]         write_data;

    logic [3:0]                bank_enable;
    logic [3:0]                bank_write;
    logic [3:0][5:0]           bank_address;

    // WRITE CHOICE
    // Each bank that the dequeue does not read at the next edge takes one
    // write, returned cells first. A source holds its cell until its bank
    // takes it, so the return and burst buffers serve as the banks' write
    // buffers.
    always_comb begin
        for (int s = 0; s < SOURCES; s++) begin
            if (s < RETURN_ENTRIES) begin
                offer[s] = return_offer[s % RETURN_ENTRIES];
                source_queue[s] = return_queue[s % RETURN_ENTRIES];
                source_slot[s] = return_slot[s % RETURN_ENTRIES];
            end else begin
                offer[s] = move_offer[(s - RETURN_ENTRIES) % CELL_ENTRIES];
                source_queue[s] = move_queue[(s - RETURN_ENTRIES) % CELL_ENTRIES];
                source_slot[s] = move_slot[(s - RETURN_ENTRIES) % CELL_ENTRIES];
            end
            source_bank[s] = source_slot[s] + source_queue[s][1:0];
        end
    end

    always_comb begin
        chosen = '0;
        for (int b = 0; b < 4; b++) begin
            logic found;
            found = read_valid & (read_bank == 2'(b));
            head_write[b] = 1'b0;
            head_write_queue[b] = '0;
            head_write_slot[b] = '0;
            write_data[b] = '0;
            for (int s = 0; s < SOURCES; s++) begin
                if (!found && offer[s] && (source_bank[s] == 2'(b))) begin
                    found = 1'b1;
                    chosen[s] = 1'b1;
                    head_write[b] = 1'b1;
                    head_write_queue[b] = source_queue[s];
                    head_write_slot[b] = source_slot[s];
                    if (s < RETURN_ENTRIES) begin
                        write_data[b] = return_data[s % RETURN_ENTRIES];
                    end else begin
                        write_data[b] = cell_data[(s - RETURN_ENTRIES) % CELL_ENTRIES];
                    end
                end
            end
        end
    end

    assign return_take_now = chosen[RETURN_ENTRIES-1:0] & {RETURN_ENTRIES{open_out}};
    assign move_take_now = chosen[SOURCES-1:RETURN_ENTRIES] & {CELL_ENTRIES{open_out}};

    always_ff @(posedge gclk_out) begin
        if (core_reset) begin
            return_taken <= '0;
            move_taken <= '0;
        end else begin
            return_taken <= return_taken ^ chosen[RETURN_ENTRIES-1:0];
            move_taken <= move_taken ^ chosen[SOURCES-1:RETURN_ENTRIES];
        end
    end

    // BANK PORTS
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_write[b] = head_write[b];
            bank_enable[b] = bank_write[b] | (read_valid & (read_bank == 2'(b)));
            bank_address[b] = bank_write[b] ? head_write_queue[b] : read_queue;
        end
    end

    voq_sram_64x256 u_head_bank0 (
        .clk        (gclk_out),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data[0]),
        .read_data  (read_data[0])
    );

    voq_sram_64x256 u_head_bank1 (
        .clk        (gclk_out),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data[1]),
        .read_data  (read_data[1])
    );

    voq_sram_64x256 u_head_bank2 (
        .clk        (gclk_out),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (write_data[2]),
        .read_data  (read_data[2])
    );

    voq_sram_64x256 u_head_bank3 (
        .clk        (gclk_out),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (write_data[3]),
        .read_data  (read_data[3])
    );

    assign busy = offer != '0;

endmodule
