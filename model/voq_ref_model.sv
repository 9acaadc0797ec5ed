`timescale 1ns/1ps

package voq_ref_model_pkg;

    // SIZES
    localparam int NUM_QUEUES = 64;
    localparam int CELL_BYTES = 32;
    localparam int HEAD_CELLS = 4;
    localparam int TAIL_FULL_CELLS = 3;
    localparam int BURST_NUMBERS = 1 << 14;
    localparam int REGION_BURSTS = BURST_NUMBERS - 2;
    localparam int MAX_WAITING = 15;

    // A queue drops beats once its region and its tail are both full. With its head cache full too, that is
    // the number of complete cells below.
    localparam int DROP_HELD_CELLS = HEAD_CELLS + 2 * REGION_BURSTS + TAIL_FULL_CELLS;

    // REGISTERS
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_HBM_BASE     = 12'h004;
    localparam logic [11:0] REG_STATUS       = 12'h008;
    localparam logic [11:0] REG_DROP_COUNT   = 12'h00C;
    localparam logic [11:0] REG_EOP_COUNT    = 12'h010;
    localparam logic [11:0] REG_BEAT_COUNT   = 12'h014;
    localparam logic [11:0] REG_CELL_COUNT   = 12'h018;
    localparam logic [11:0] REG_QUEUE_SELECT = 12'h01C;
    localparam logic [11:0] REG_QUEUE_STATUS = 12'h020;

    localparam logic [31:0] ID_VALUE = {24'h564F51, 8'(NUM_QUEUES)};

    typedef enum int {
        BEAT_STORED,
        BEAT_BAD,
        BEAT_DROPPED
    } beat_outcome_t;

    typedef struct {
        logic [255:0] data;
        longint       complete_cycle;
        longint       hbm_return_cycle;   // -1 while not seen on the HBM read port
    } cell_t;

    class voq_ref_model;

        // QUEUE STREAMS
        cell_t        cells[NUM_QUEUES][$];          // complete cells not yet returned, oldest first
        int unsigned  cells_taken[NUM_QUEUES];       // index of cells[q][0] in the queue's stream
        logic [255:0] partial_data[NUM_QUEUES];
        int           partial_bytes[NUM_QUEUES];

        // REGISTER STATE
        logic [31:0]  beat_count;
        logic [31:0]  eop_count;
        logic [31:0]  cell_count;
        logic [31:0]  drop_count;
        bit           status_drop;
        bit           status_bad_beat;
        logic [7:0]   hbm_base;
        logic [5:0]   queue_select;

        function new();
            power_up();
        endfunction

        function void power_up();
            hbm_base = 8'h00;
            core_reset();
        endfunction

        // Core reset empties every queue and clears the registers on the core side except HBM_BASE
        function void core_reset();
            for (int q = 0; q < NUM_QUEUES; q++) begin
                cells[q].delete();
                cells_taken[q] = 0;
                partial_data[q] = '0;
                partial_bytes[q] = 0;
            end
            beat_count = 0;
            eop_count = 0;
            cell_count = 0;
            drop_count = 0;
            status_drop = 1'b0;
            status_bad_beat = 1'b0;
            queue_select = 6'd0;
        endfunction

        // INGRESS
        function int held_cells(int queue);
            return cells[queue].size();
        endfunction

        function int cells_complete(int queue);
            return cells_taken[queue] + cells[queue].size();
        endfunction

        function int fill_offset(int queue);
            return partial_bytes[queue];
        endfunction

        function beat_outcome_t store_beat(int queue, int bytes, logic [255:0] data, bit eop, longint cycle);
            if (bytes == 0 || bytes > CELL_BYTES) begin
                status_bad_beat = 1'b1;
                return BEAT_BAD;
            end

            if (held_cells(queue) >= DROP_HELD_CELLS) begin
                drop_count++;
                status_drop = 1'b1;
                return BEAT_DROPPED;
            end

            beat_count++;
            if (eop)
                eop_count++;

            for (int i = 0; i < bytes; i++) begin
                partial_data[queue][8 * partial_bytes[queue] +: 8] = data[8 * i +: 8];
                partial_bytes[queue]++;
                if (partial_bytes[queue] == CELL_BYTES) begin
                    cell_t stored;
                    stored.data = partial_data[queue];
                    stored.complete_cycle = cycle;
                    stored.hbm_return_cycle = -1;
                    cells[queue].push_back(stored);
                    partial_data[queue] = '0;
                    partial_bytes[queue] = 0;
                end
            end
            return BEAT_STORED;
        endfunction

        // DEQUEUE
        function bit has_cell(int queue, int unsigned index);
            return index >= cells_taken[queue] && index < cells_complete(queue);
        endfunction

        function logic [255:0] cell_data(int queue, int unsigned index);
            return cells[queue][index - cells_taken[queue]].data;
        endfunction

        function longint cell_complete_cycle(int queue, int unsigned index);
            return cells[queue][index - cells_taken[queue]].complete_cycle;
        endfunction

        function longint cell_hbm_return_cycle(int queue, int unsigned index);
            return cells[queue][index - cells_taken[queue]].hbm_return_cycle;
        endfunction

        function void mark_hbm_return(int queue, int unsigned index, longint cycle);
            if (has_cell(queue, index))
                cells[queue][index - cells_taken[queue]].hbm_return_cycle = cycle;
        endfunction

        // First cell at or after index whose data matches, or -1. Cells that moved straight from tail to head
        // are skipped over, since they never show on the HBM port.
        function longint find_cell(int queue, int unsigned index, logic [255:0] data);
            int unsigned first = (index > cells_taken[queue]) ? index : cells_taken[queue];
            for (int unsigned i = first; i < cells_complete(queue); i++)
                if (cells[queue][i - cells_taken[queue]].data === data)
                    return i;
            return -1;
        endfunction

        // Returns the oldest cell of the queue, which every request takes in turn
        function bit take_cell(int queue, output cell_t oldest);
            if (cells[queue].size() == 0)
                return 1'b0;
            oldest = cells[queue].pop_front();
            cells_taken[queue]++;
            cell_count++;
            return 1'b1;
        endfunction

        // APB
        function bit register_error(logic [11:0] address, bit write);
            if (address[1:0] != 2'b00)
                return 1'b1;
            case (address)
                REG_ID, REG_DROP_COUNT, REG_EOP_COUNT, REG_BEAT_COUNT, REG_CELL_COUNT, REG_QUEUE_STATUS:
                    return write;
                REG_HBM_BASE, REG_STATUS, REG_QUEUE_SELECT:
                    return 1'b0;
                default:
                    return 1'b1;
            endcase
        endfunction

        // QUEUE_STATUS is not predicted here, since it shows where the cells are inside the slice
        function logic [31:0] read_register(logic [11:0] address);
            case (address)
                REG_ID:           return ID_VALUE;
                REG_HBM_BASE:     return {24'd0, hbm_base};
                REG_STATUS:       return {30'd0, status_bad_beat, status_drop};
                REG_DROP_COUNT:   return drop_count;
                REG_EOP_COUNT:    return eop_count;
                REG_BEAT_COUNT:   return beat_count;
                REG_CELL_COUNT:   return cell_count;
                REG_QUEUE_SELECT: return {26'd0, queue_select};
                default:          return 32'd0;
            endcase
        endfunction

        function void write_register(logic [11:0] address, logic [31:0] data);
            if (register_error(address, 1'b1))
                return;
            case (address)
                REG_HBM_BASE:
                    hbm_base = data[7:0];
                REG_STATUS: begin
                    if (data[0])
                        status_drop = 1'b0;
                    if (data[1])
                        status_bad_beat = 1'b0;
                end
                REG_QUEUE_SELECT:
                    queue_select = data[5:0];
                default: ;
            endcase
        endfunction

    endclass

endpackage
