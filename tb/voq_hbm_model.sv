`timescale 1ns/1ps

module voq_hbm_model
    import voq_tb_pkg::*;
    import voq_ref_model_pkg::NUM_QUEUES;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [7:0]   expected_base,

    input  logic         hbm_wr_valid,
    output logic         hbm_wr_ready,
    input  logic [27:0]  hbm_wr_addr,
    input  logic [255:0] hbm_wr_data,
    input  logic         hbm_wr_last,

    input  logic         hbm_rd_req_valid,
    output logic         hbm_rd_req_ready,
    input  logic [27:0]  hbm_rd_req_addr,
    input  logic [7:0]   hbm_rd_req_tag,

    output logic         hbm_rd_valid,
    input  logic         hbm_rd_ready,
    output logic [255:0] hbm_rd_data,
    output logic [7:0]   hbm_rd_tag,
    output logic         hbm_rd_last,
    output logic [27:0]  return_addr            // burst being returned, for the bench's own bookkeeping
);

    // SETTINGS
    int latency = 96;              // cycles from the accepting edge to the first beat
    int latency_spread = 0;        // a read returns up to this many cycles early
    int wr_ready_percent = 100;
    int rd_req_ready_percent = 100;
    int rd_valid_percent = 100;
    bit wr_hold_low = 1'b0;
    bit rd_req_hold_low = 1'b0;
    bit pick_random = 1'b0;        // return any due burst, not the earliest due
    bit return_hold = 1'b0;        // no burst returned
    bit newest_first = 1'b0;       // the latest due burst first
    int return_budget = -1;        // bursts still to return, or -1 for no limit
    int deadline_window = 0;       // above 0: every read back within the latency, see RETURNS

    // BURST STATES
    localparam int UNWRITTEN = 0;
    localparam int WRITING = 1;
    localparam int WRITTEN = 2;
    localparam int READING = 3;

    typedef struct {
        logic [27:0]  addr;
        logic [7:0]   tag;
        logic [255:0] data[2];
        longint       issue_cycle;
        longint       due_cycle;
        longint       deadline_cycle;
        longint       order;
    } read_t;

    logic [255:0] memory[bit [28:0]];
    int           burst_state[bit [27:0]];
    int           next_write_burst[NUM_QUEUES];
    int           reads_outstanding[NUM_QUEUES];
    read_t        reads[$];
    longint       read_order = 0;

    bit           writing = 1'b0;
    logic [27:0]  writing_addr = '0;

    bit           returning = 1'b0;
    read_t        current;
    int           return_beat = 0;

    longint       cycle = 0;
    voq_random    source = new(4);
    bit           wr_ready_draw = 1'b0;
    bit           rd_req_ready_draw = 1'b0;
    bit           rd_valid_draw = 1'b0;
    bit           rst_n_prev = 1'b1;

    // STATISTICS
    longint       bursts_written = 0;
    longint       bursts_read = 0;
    longint       out_of_order_returns = 0;
    longint       worst_latency = 0;
    longint       return_stalls = 0;
    int           most_outstanding = 0;

    initial begin
        hbm_wr_ready = 1'b0;
        hbm_rd_req_ready = 1'b0;
        hbm_rd_valid = 1'b0;
        hbm_rd_data = '0;
        hbm_rd_tag = '0;
        hbm_rd_last = 1'b0;
        return_addr = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            next_write_burst[q] = 0;
            reads_outstanding[q] = 0;
        end
    end

    function automatic string burst_name(logic [27:0] addr);
        return $sformatf("queue %0d burst %0d (address 0x%07h)", addr[19:14], addr[13:0], addr);
    endfunction

    function automatic bit known_queue(logic [27:0] addr, string port);
        if (int'(addr[19:14]) < NUM_QUEUES)
            return 1'b1;
        report_error($sformatf("HBM %s of %s names a queue the slice does not have", port, burst_name(addr)));
        return 1'b0;
    endfunction

    function automatic int state_of(logic [27:0] addr);
        return burst_state.exists(addr) ? burst_state[addr] : UNWRITTEN;
    endfunction

    function automatic void check_base(logic [27:0] addr, string port);
        if (addr[27:20] !== expected_base)
            report_error($sformatf("HBM %s address 0x%07h has base 0x%02h, HBM_BASE is 0x%02h", port, addr,
                                   addr[27:20], expected_base));
    endfunction

    // The controller is reset with the core, so nothing it held is carried across
    function automatic void forget_everything();
        memory.delete();
        burst_state.delete();
        reads.delete();
        for (int q = 0; q < NUM_QUEUES; q++) begin
            next_write_burst[q] = 0;
            reads_outstanding[q] = 0;
        end
        writing = 1'b0;
        returning = 1'b0;
        return_beat = 0;
    endfunction

    // WRITE PORT
    function automatic void take_write_beat();
        logic [27:0] addr = hbm_wr_addr;
        int queue = addr[19:14];
        bit known = known_queue(addr, "write");

        check_base(addr, "write");
        if (!writing) begin
            if (hbm_wr_last)
                report_error($sformatf("HBM write of %s starts with hbm_wr_last high", burst_name(addr)));
            if (known && addr[13:0] != 14'(next_write_burst[queue]))
                report_error($sformatf("HBM write of %s, expected burst %0d of the queue", burst_name(addr),
                                       next_write_burst[queue]));
            case (state_of(addr))
                WRITTEN: report_error($sformatf("HBM write of %s overwrites a burst that was never read", burst_name(addr)));
                READING: report_error($sformatf("HBM write of %s while its read is outstanding", burst_name(addr)));
                default: ;
            endcase
            memory[{addr, 1'b0}] = hbm_wr_data;
            burst_state[addr] = WRITING;
            writing = 1'b1;
            writing_addr = addr;
            if (known)
                next_write_burst[queue] = (next_write_burst[queue] + 1) % 16384;
        end else begin
            if (!hbm_wr_last)
                report_error($sformatf("HBM write of %s has a third beat, or its second lacks hbm_wr_last",
                                       burst_name(writing_addr)));
            if (addr != writing_addr)
                report_error($sformatf("HBM write beat to %s interleaves the burst to %s", burst_name(addr),
                                       burst_name(writing_addr)));
            memory[{writing_addr, 1'b1}] = hbm_wr_data;
            burst_state[writing_addr] = WRITTEN;
            writing = 1'b0;
            bursts_written++;
        end
    endfunction

    // READ REQUESTS
    function automatic void take_read_request();
        logic [27:0] addr = hbm_rd_req_addr;
        int queue = addr[19:14];
        bit known = known_queue(addr, "read");
        int outstanding = 0;
        int early;
        read_t read;

        check_base(addr, "read");
        if (hbm_rd_req_tag[7:2] != addr[19:14])
            report_error($sformatf("HBM read tag 0x%02h names queue %0d, address is %s", hbm_rd_req_tag,
                                   hbm_rd_req_tag[7:2], burst_name(addr)));
        case (state_of(addr))
            UNWRITTEN: report_error($sformatf("HBM read of %s, which holds no unread write", burst_name(addr)));
            WRITING:   report_error($sformatf("HBM read of %s before its write completed", burst_name(addr)));
            READING:   report_error($sformatf("HBM read of %s while its read is outstanding", burst_name(addr)));
            default: ;
        endcase
        if (known && reads_outstanding[queue] >= 2)
            report_error($sformatf("HBM read of %s makes three reads outstanding for the queue", burst_name(addr)));

        burst_state[addr] = READING;
        if (known)
            reads_outstanding[queue]++;
        read.addr = addr;
        read.tag = hbm_rd_req_tag;
        read.data[0] = memory.exists({addr, 1'b0}) ? memory[{addr, 1'b0}] : '0;
        read.data[1] = memory.exists({addr, 1'b1}) ? memory[{addr, 1'b1}] : '0;
        read.issue_cycle = cycle;
        early = (latency_spread > 0) ? int'(source.next() % (latency_spread + 1)) : 0;
        read.due_cycle = cycle + ((latency - early > 1) ? latency - early : 1) - 1;
        read.deadline_cycle = cycle + latency - 1;
        if (deadline_window > 0)
            read.due_cycle = cycle + ((latency - deadline_window > 1) ? latency - deadline_window : 1) - 1;
        read.order = read_order++;
        reads.push_back(read);
        bursts_read++;

        foreach (reads_outstanding[q])
            outstanding += reads_outstanding[q];
        if (outstanding > most_outstanding)
            most_outstanding = outstanding;
        if (outstanding > 128)
            report_error($sformatf("%0d HBM reads outstanding", outstanding));
    endfunction

    // RETURNS
    // With a deadline window, a read becomes due that many cycles before its latency and due reads go earliest
    // deadline first. A read starts every second cycle at most, so when a later start would leave the k-th
    // earliest deadline unmet, the earliest one starts now even if it is not due. Every read then returns within
    // the latency whenever the port allows it, and as late as the other reads let it.
    function automatic bit deadline_pressed();
        longint deadlines[$];
        foreach (reads[i])
            deadlines.push_back(reads[i].deadline_cycle);
        deadlines.sort();
        foreach (deadlines[k])
            if (deadlines[k] <= cycle + 2 * k)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void choose_return();
        int chosen = -1;
        int due_count = 0;
        if (return_hold || return_budget == 0)
            return;
        if (deadline_window > 0) begin
            bit pressed = deadline_pressed();
            foreach (reads[i])
                if ((pressed || reads[i].due_cycle <= cycle)
                    && (chosen < 0 || reads[i].deadline_cycle < reads[chosen].deadline_cycle))
                    chosen = i;
        end else begin
            foreach (reads[i]) begin
                if (reads[i].due_cycle <= cycle) begin
                    due_count++;
                    if (newest_first) begin
                        if (chosen < 0 || reads[i].order > reads[chosen].order)
                            chosen = i;
                    end else if (pick_random) begin
                        if (source.next() % due_count == 0)
                            chosen = i;
                    end else if (chosen < 0 || reads[i].due_cycle < reads[chosen].due_cycle) begin
                        chosen = i;
                    end
                end
            end
        end
        if (chosen < 0)
            return;

        current = reads[chosen];
        if (return_budget > 0)
            return_budget--;
        foreach (reads[i])
            if (reads[i].order < current.order)
                out_of_order_returns++;
        reads.delete(chosen);
        returning = 1'b1;
        return_beat = 0;
        if (cycle - current.issue_cycle > worst_latency)
            worst_latency = cycle - current.issue_cycle;
    endfunction

    function automatic void finish_return_beat();
        if (return_beat == 0) begin
            return_beat = 1;
        end else begin
            returning = 1'b0;
            burst_state.delete(current.addr);
            if (int'(current.addr[19:14]) < NUM_QUEUES)
                reads_outstanding[current.addr[19:14]]--;
        end
    endfunction

    // CLOCKED BEHAVIOUR
    always @(posedge clk) begin
        cycle++;

        // The controller is reset with the core, and discards what crosses at the first edge of the reset
        if (!rst_n && rst_n_prev) begin
            forget_everything();
        end else if (rst_n) begin
            if (hbm_wr_valid === 1'b1 && hbm_wr_ready)
                take_write_beat();
            if (hbm_rd_req_valid === 1'b1 && hbm_rd_req_ready)
                take_read_request();
            if (hbm_rd_valid && hbm_rd_ready === 1'b1)
                finish_return_beat();
            else if (hbm_rd_valid)
                return_stalls++;
        end
        rst_n_prev = rst_n;

        // Every draw is made each cycle, so that the sequence does not depend on how a simulator short-circuits
        wr_ready_draw = source.chance(wr_ready_percent);
        rd_req_ready_draw = source.chance(rd_req_ready_percent);
        rd_valid_draw = source.chance(rd_valid_percent);
        hbm_wr_ready <= rst_n && !wr_hold_low && wr_ready_draw;
        hbm_rd_req_ready <= rst_n && !rd_req_hold_low && rd_req_ready_draw;

        if (!returning && rst_n)
            choose_return();
        if (returning && (hbm_rd_valid && !hbm_rd_ready ? 1'b1 : rd_valid_draw)) begin
            hbm_rd_valid <= 1'b1;
            hbm_rd_data <= current.data[return_beat];
            hbm_rd_tag <= current.tag;
            hbm_rd_last <= (return_beat == 1);
            return_addr <= current.addr;
        end else begin
            hbm_rd_valid <= 1'b0;
            hbm_rd_data <= '0;
            hbm_rd_tag <= '0;
            hbm_rd_last <= 1'b0;
        end
    end

endmodule
