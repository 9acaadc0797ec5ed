// Tail banks with their write buffers, merge reads, drain reads and forwarding.

module voq_tail_cache #(
    parameter int BUFFER_DEPTH = 2,         // write buffer entries per bank, 2 or 4
    parameter int CELL_BITS = 2             // burst buffer index
) (
    input  logic                              gclk_in,
    input  logic                              core_reset,

    // Beat from the fill-offset stage
    input  logic                              beat_advance,
    input  logic [5:0]                        beat_queue,
    input  logic [255:0]                      beat_data,
    input  logic                              merge_valid,
    input  logic [1:0]                        merge_bank,
    input  logic [31:0]                       merge_mask,
    input  logic [4:0]                        merge_start,
    input  logic [5:0]                        merge_end,
    input  logic                              write_valid,
    input  logic [1:0]                        write_bank,
    output logic [3:0]                        bank_space,
    output logic [3:0][3:0]                   bank_load,
    output logic                              merge_grant,

    // Drain requests, held by the drain until this side moves its pointer
    input  logic [1:0]                        token_write_pointer,
    input  logic [1:0][5:0]                   token_queue,
    input  logic [1:0][3:0]                   token_banks,       // two bits a cell
    input  logic [1:0]                        token_pair,
    input  logic [1:0][1:0][CELL_BITS-1:0]    token_dest,
    output logic [1:0]                        token_read_pointer,

    // Drain data, valid in the cycle after each read
    output logic [3:0]                        capture_valid,
    output logic [3:0][CELL_BITS-1:0]         capture_dest,
    output logic [3:0][255:0]                 capture_data,

    output logic                              busy
);

    localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

    function automatic logic [INDEX_BITS-1:0] wrap(input logic [INDEX_BITS-1:0] base, input int offset);
        int sum;
        sum = int'(base) + offset;
        if (sum >= BUFFER_DEPTH) begin
            sum = sum - BUFFER_DEPTH;
        end
        return INDEX_BITS'(sum);
    endfunction
    localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

    // WRITE BUFFERS
    // An entry is a merged or overflow cell waiting for its bank. A merge
    // that finds no older write of its word in the buffer waits as pending
    // until its bank read returns the bytes outside the beat.
    logic [3:0][BUFFER_DEPTH-1:0]              entry_used;
    logic [3:0][BUFFER_DEPTH-1:0]              entry_live;     // cleared when the drain has taken the word
    logic [3:0][BUFFER_DEPTH-1:0]              entry_pending;
    logic [3:0][BUFFER_DEPTH-1:0][1:0]         entry_young_to; // by request channel entry, whose read of the word has not issued
    logic [3:0][BUFFER_DEPTH-1:0]              entry_young;
    logic [3:0][BUFFER_DEPTH-1:0][5:0]         entry_word;
    logic [3:0][BUFFER_DEPTH-1:0][4:0]         entry_start;
    logic [3:0][BUFFER_DEPTH-1:0][5:0]         entry_end;
    logic [255:0]                              entry_data [4][BUFFER_DEPTH];
    logic [3:0][INDEX_BITS-1:0]                buffer_head;
    logic [3:0][COUNT_BITS-1:0]                buffer_count;
    logic [3:0][INDEX_BITS-1:0]                buffer_tail;

    // MERGE READS
    logic [3:0]                                fill_valid;
    logic [3:0][INDEX_BITS-1:0]                fill_index;
    logic [3:0][255:0]                         fill_data;
    logic [3:0]                                merge_candidate;
    logic [3:0][INDEX_BITS-1:0]                merge_candidate_index;
    logic [3:0]                                merge_read;
    logic [3:0]                                merge_read_now;  // the stage's own merge, read as it is written

    // DRAIN READS
    logic [1:0][1:0]                           token_issued;   // by entry and read
    logic [1:0]                                token_count;
    logic [1:0][1:0]                           read_pending;   // by age position and read
    logic [1:0][1:0][1:0]                      read_bank;
    logic [1:0][1:0][5:0]                      read_word;
    logic [1:0][1:0][CELL_BITS-1:0]            read_dest;
    logic [1:0][1:0]                           read_grant;
    logic [3:0]                                token_active;
    logic [3:0][5:0]                           token_word;
    logic [3:0][CELL_BITS-1:0]                 token_to;
    logic [3:0]                                token_forward;
    logic [3:0][INDEX_BITS-1:0]                token_source;
    logic [3:0]                                token_needs_bank;
    logic [3:0]                                token_granted;
    logic [1:0]                                entry_done;
    logic [1:0]                                retire_count;
    logic [3:0][BUFFER_DEPTH-1:0][1:0]         young_hold;     // by request channel entry
    logic [3:0][1:0]                           waiting_read;   // by request channel entry
    logic [3:0]                                capture_forward;
    logic [3:0][INDEX_BITS-1:0]                capture_source;

    // BANK PORTS
    logic [3:0]                                bank_enable;
    logic [3:0]                                bank_write;
    logic [3:0][5:0]                           bank_address;
    logic [3:0][255:0]                         bank_write_data;
    logic [3:0][255:0]                         bank_read_data;

    logic [3:0]                                writable;
    logic [3:0][INDEX_BITS-1:0]                write_index;
    logic [3:0]                                head_dead;
    logic [3:0]                                forced_write;
    logic [3:0]                                write_now;
    logic [3:0]                                pop;
    logic [3:0]                                pop_reusable;
    logic                                      merge_forward;
    logic [INDEX_BITS-1:0]                     merge_source;
    logic [3:0]                                bank_forward;
    logic [3:0][INDEX_BITS-1:0]                bank_source;
    logic [3:0]                                bank_grant;
    logic [255:0]                              source_data;
    logic [255:0]                              merged_data;

    // Young against any request
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < BUFFER_DEPTH; e++) begin
                entry_young[b][e] = entry_young_to[b][e] != '0;
            end
        end
    end

    function automatic logic entry_complete(input logic [1:0] bank, input logic [INDEX_BITS-1:0] index);
        return ~entry_pending[bank][index] | (fill_valid[bank] & (fill_index[bank] == index));
    endfunction

    // BUFFER STATUS
    // The oldest complete entry is written, and may pass a pending merge of
    // another word. A written entry that is not the head is marked dead and
    // leaves when it reaches the head, since the bank then holds its data.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            buffer_tail[b] = wrap(buffer_head[b], int'(buffer_count[b]));
            head_dead[b] = (buffer_count[b] != '0) & ~entry_live[b][buffer_head[b]] & ~entry_pending[b][buffer_head[b]] & ~entry_young[b][buffer_head[b]];
            writable[b] = 1'b0;
            write_index[b] = buffer_head[b];
            for (int k = BUFFER_DEPTH - 1; k >= 0; k--) begin
                logic [INDEX_BITS-1:0] index;
                logic blocked;
                index = wrap(buffer_head[b], k);
                blocked = 1'b0;
                for (int i = 0; i < k; i++) begin
                    logic [INDEX_BITS-1:0] older;
                    older = wrap(buffer_head[b], i);
                    if (entry_live[b][older] && (entry_word[b][older] == entry_word[b][index])) begin
                        blocked = 1'b1;
                    end
                end
                if ((COUNT_BITS'(k) < buffer_count[b]) && entry_live[b][index] && !entry_pending[b][index] && !entry_young[b][index] && !blocked) begin
                    writable[b] = 1'b1;
                    write_index[b] = index;
                end
            end
            forced_write[b] = (buffer_count[b] == COUNT_BITS'(BUFFER_DEPTH)) & writable[b];

            bank_load[b] = 4'(buffer_count[b]);
        end
    end

    // Oldest merge still waiting for its bank read
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merge_candidate[b] = 1'b0;
            merge_candidate_index[b] = '0;
            for (int k = BUFFER_DEPTH - 1; k >= 0; k--) begin
                logic [INDEX_BITS-1:0] index;
                index = wrap(buffer_head[b], k);
                if ((COUNT_BITS'(k) < buffer_count[b]) && entry_pending[b][index] && !(fill_valid[b] && (fill_index[b] == index))) begin
                    merge_candidate[b] = 1'b1;
                    merge_candidate_index[b] = index;
                end
            end
        end
    end

    // DRAIN READS IN AGE ORDER
    // Every request that the drain has registered is visible here from the
    // next cycle, which is the first cycle in which a beat can see its
    // release. A write that the stage adds while a read of its word waits is
    // marked young against that request: the read neither forwards from it
    // nor cancels it, and it stays out of the bank until the read has issued.
    // A request of the same word registered after the write is not among
    // them, since it must take the write.
    assign token_count = token_write_pointer - token_read_pointer;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic entry;
            entry = token_read_pointer[0] ^ k[0];
            for (int j = 0; j < 2; j++) begin
                read_pending[k][j] = (token_count > 2'(k)) & ((j == 0) | token_pair[entry]) & ~token_issued[entry][j];
                read_bank[k][j] = token_banks[entry][2 * j +: 2];
                read_word[k][j] = token_queue[entry];
                read_dest[k][j] = token_dest[entry][j];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            waiting_read[b] = '0;
            for (int k = 0; k < 2; k++) begin
                logic request;
                request = token_read_pointer[0] ^ k[0];
                for (int j = 0; j < 2; j++) begin
                    if (read_pending[k][j] && !read_grant[k][j] && (read_bank[k][j] == 2'(b)) && (read_word[k][j] == beat_queue)) begin
                        waiting_read[b][request] = 1'b1;
                    end
                end
            end
            for (int e = 0; e < BUFFER_DEPTH; e++) begin
                young_hold[b][e] = '0;
                for (int k = 0; k < 2; k++) begin
                    logic request;
                    request = token_read_pointer[0] ^ k[0];
                    for (int j = 0; j < 2; j++) begin
                        if (read_pending[k][j] && !read_grant[k][j] && (read_bank[k][j] == 2'(b)) && (read_word[k][j] == entry_word[b][e])) begin
                            young_hold[b][e][request] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // One drain read per bank and cycle, oldest first
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            token_active[b] = 1'b0;
            token_word[b] = '0;
            token_to[b] = '0;
            for (int k = 1; k >= 0; k--) begin
                for (int j = 1; j >= 0; j--) begin
                    if (read_pending[k][j] && (read_bank[k][j] == 2'(b))) begin
                        token_active[b] = 1'b1;
                        token_word[b] = read_word[k][j];
                        token_to[b] = read_dest[k][j];
                    end
                end
            end
        end
    end

    // Newest live buffered write of the read's word, which must be complete
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            token_forward[b] = 1'b0;
            token_source[b] = '0;
            for (int k = 0; k < BUFFER_DEPTH; k++) begin
                logic [INDEX_BITS-1:0] index;
                index = wrap(buffer_head[b], k);
                if ((COUNT_BITS'(k) < buffer_count[b]) && entry_live[b][index] && !entry_young[b][index] && (entry_word[b][index] == token_word[b])) begin
                    token_forward[b] = 1'b1;
                    token_source[b] = index;
                end
            end
            // A drain read may not forward from a head that a forced write
            // hands to a new entry at this edge, since the drain takes the data
            // at the next edge. It reads the bank in the next cycle instead.
            token_needs_bank[b] = token_active[b] & ~token_forward[b];
            if (token_forward[b]) begin
                token_granted[b] = token_active[b] & entry_complete(2'(b), token_source[b])
                    & ~(forced_write[b] & (write_index[b] == buffer_head[b]) & (token_source[b] == buffer_head[b]));
            end else begin
                token_granted[b] = token_active[b] & ~forced_write[b];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            for (int j = 0; j < 2; j++) begin
                read_grant[k][j] = 1'b0;
            end
        end
        for (int b = 0; b < 4; b++) begin
            logic found;
            found = 1'b0;
            for (int k = 0; k < 2; k++) begin
                for (int j = 0; j < 2; j++) begin
                    if (!found && read_pending[k][j] && (read_bank[k][j] == 2'(b))) begin
                        found = 1'b1;
                        read_grant[k][j] = token_granted[b];
                    end
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            entry_done[k] = (token_count > 2'(k));
            for (int j = 0; j < 2; j++) begin
                if (read_pending[k][j] && !read_grant[k][j]) begin
                    entry_done[k] = 1'b0;
                end
            end
        end
        if (entry_done[0] && entry_done[1]) begin
            retire_count = 2'd2;
        end else if (entry_done[0]) begin
            retire_count = 2'd1;
        end else begin
            retire_count = 2'd0;
        end
    end

    // BANK SCHEDULE
    // Forced write when the buffer is full, then drain reads, then merge
    // reads, the waiting ones before the stage's own, then a buffered write.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merge_read[b] = merge_candidate[b] & ~forced_write[b] & ~token_needs_bank[b];
            merge_read_now[b] = merge_valid & ~merge_forward & (merge_bank == 2'(b)) & ~merge_candidate[b] & ~forced_write[b] & ~token_needs_bank[b];
            write_now[b] = forced_write[b] | (writable[b] & ~token_needs_bank[b] & ~merge_read[b] & ~merge_read_now[b]);
            pop[b] = (write_now[b] & (write_index[b] == buffer_head[b])) | head_dead[b];
            bank_enable[b] = write_now[b] | (token_needs_bank[b] & token_granted[b]) | merge_read[b] | merge_read_now[b];
            bank_write[b] = write_now[b];
            if (write_now[b]) begin
                bank_address[b] = entry_word[b][write_index[b]];
            end else if (token_needs_bank[b]) begin
                bank_address[b] = token_word[b];
            end else if (merge_candidate[b]) begin
                bank_address[b] = entry_word[b][merge_candidate_index[b]];
            end else begin
                bank_address[b] = beat_queue;
            end
            bank_write_data[b] = entry_data[b][write_index[b]];
        end
    end

    voq_sram_64x256 u_tail_bank0 (
        .clk        (gclk_in),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    voq_sram_64x256 u_tail_bank1 (
        .clk        (gclk_in),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    voq_sram_64x256 u_tail_bank2 (
        .clk        (gclk_in),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    voq_sram_64x256 u_tail_bank3 (
        .clk        (gclk_in),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    // MERGE SOURCE
    // A full buffer takes a new entry in the slot that its head leaves by a
    // forced write or as dead at the same edge.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            pop_reusable[b] = (forced_write[b] & (write_index[b] == buffer_head[b])) | head_dead[b];
            bank_space[b] = (buffer_count[b] != COUNT_BITS'(BUFFER_DEPTH)) | pop_reusable[b];
        end
    end

    // Every bank looks for the stage's word, and the merge bank picks its
    // answer. A young source holds the merge back until the older drain read
    // of its word has issued, since the bank still has the drained cell.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_forward[b] = 1'b0;
            bank_source[b] = '0;
            for (int k = 0; k < BUFFER_DEPTH; k++) begin
                logic [INDEX_BITS-1:0] index;
                index = wrap(buffer_head[b], k);
                if ((COUNT_BITS'(k) < buffer_count[b]) && entry_live[b][index] && (entry_word[b][index] == beat_queue)) begin
                    bank_forward[b] = 1'b1;
                    bank_source[b] = index;
                end
            end
            bank_grant[b] = bank_space[b] & (~bank_forward[b] | (entry_complete(2'(b), bank_source[b]) & ~entry_young[b][bank_source[b]]));
        end
    end

    assign merge_forward = bank_forward[merge_bank];
    assign merge_source = bank_source[merge_bank];
    assign merge_grant = bank_grant[merge_bank];

    // BUFFER DATA
    // A forwarded merge is complete when written. Its source may be the entry
    // filled at this edge, which is the beat just ahead.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int j = 0; j < 32; j++) begin
                logic outside;
                outside = (5'(j) < entry_start[b][fill_index[b]]) | (6'(j) >= entry_end[b][fill_index[b]]);
                fill_data[b][8 * j +: 8] = outside ? bank_read_data[b][8 * j +: 8] : entry_data[b][fill_index[b]][8 * j +: 8];
            end
        end
    end

    always_comb begin
        if (fill_valid[merge_bank] && (fill_index[merge_bank] == merge_source)) begin
            source_data = fill_data[merge_bank];
        end else begin
            source_data = entry_data[merge_bank][merge_source];
        end
        for (int j = 0; j < 32; j++) begin
            merged_data[8 * j +: 8] = merge_mask[j] ? beat_data[8 * j +: 8] : source_data[8 * j +: 8];
        end
    end

    // The next free entry of each bank takes the stage's data in every cycle,
    // whether or not the beat moves on, so the wide enables never wait on the
    // stage's decision. Only the entry's control bits do.
    always_ff @(posedge gclk_in) begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < BUFFER_DEPTH; e++) begin
                logic open;
                logic merge_here;
                merge_here = merge_valid & (merge_bank == 2'(b));
                open = (buffer_tail[b] == INDEX_BITS'(e)) & bank_space[b];
                if (fill_valid[b] && (fill_index[b] == INDEX_BITS'(e))) begin
                    entry_data[b][e] <= fill_data[b];
                end else if (open && merge_here && merge_forward) begin
                    entry_data[b][e] <= merged_data;
                end else if (open) begin
                    entry_data[b][e] <= beat_data;
                end
            end
        end
    end

    // BUFFER CONTROL
    always_ff @(posedge gclk_in) begin
        if (core_reset) begin
            buffer_head <= '0;
            buffer_count <= '0;
            entry_used <= '0;
            entry_live <= '0;
            entry_pending <= '0;
            entry_young_to <= '0;
            fill_valid <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                logic allocate;
                logic merge_here;
                merge_here = merge_valid & (merge_bank == 2'(b));
                allocate = beat_advance & (merge_here | (write_valid & (write_bank == 2'(b))));

                // The drain read takes the word, so older writes of it are dead
                if (token_granted[b]) begin
                    for (int e = 0; e < BUFFER_DEPTH; e++) begin
                        if (entry_used[b][e] && !entry_young[b][e] && (entry_word[b][e] == token_word[b])) begin
                            entry_live[b][e] <= 1'b0;
                        end
                    end
                end

                if (fill_valid[b]) begin
                    entry_pending[b][fill_index[b]] <= 1'b0;
                end
                if (write_now[b] && (write_index[b] != buffer_head[b])) begin
                    entry_live[b][write_index[b]] <= 1'b0;
                end

                // A forwarded merge holds all of its source's bytes, so the
                // source need not be written
                if (beat_advance && merge_here && merge_forward) begin
                    entry_live[b][merge_source] <= 1'b0;
                end
                fill_valid[b] <= merge_read[b] | (merge_read_now[b] & beat_advance);

                if (pop[b]) begin
                    entry_used[b][buffer_head[b]] <= 1'b0;
                    buffer_head[b] <= wrap(buffer_head[b], 1);
                end

                for (int e = 0; e < BUFFER_DEPTH; e++) begin
                    entry_young_to[b][e] <= entry_young_to[b][e] & young_hold[b][e];
                end

                if (allocate) begin
                    entry_used[b][buffer_tail[b]] <= 1'b1;
                    entry_live[b][buffer_tail[b]] <= 1'b1;
                    entry_young_to[b][buffer_tail[b]] <= waiting_read[b];
                    entry_pending[b][buffer_tail[b]] <= merge_here & ~merge_forward;
                    entry_word[b][buffer_tail[b]] <= beat_queue;
                end

                buffer_count[b] <= buffer_count[b] + COUNT_BITS'(allocate) - COUNT_BITS'(pop[b]);
            end
        end
    end

    always_ff @(posedge gclk_in) begin
        for (int b = 0; b < 4; b++) begin
            if (merge_read[b]) begin
                fill_index[b] <= merge_candidate_index[b];
            end else if (merge_read_now[b]) begin
                fill_index[b] <= buffer_tail[b];
            end
            if (beat_advance && merge_valid && (merge_bank == 2'(b))) begin
                entry_start[b][buffer_tail[b]] <= merge_start;
                entry_end[b][buffer_tail[b]] <= merge_end;
            end
        end
    end

    // DRAIN READ ISSUE
    always_ff @(posedge gclk_in) begin
        if (core_reset) begin
            token_read_pointer <= '0;
            token_issued <= '0;
            capture_valid <= '0;
        end else begin
            for (int k = 0; k < 2; k++) begin
                logic entry;
                entry = token_read_pointer[0] ^ k[0];
                if (2'(k) < retire_count) begin
                    token_issued[entry] <= '0;
                end else begin
                    for (int j = 0; j < 2; j++) begin
                        if (read_grant[k][j]) begin
                            token_issued[entry][j] <= 1'b1;
                        end
                    end
                end
            end
            token_read_pointer <= token_read_pointer + retire_count;
            capture_valid <= token_granted;
        end
    end

    always_ff @(posedge gclk_in) begin
        for (int b = 0; b < 4; b++) begin
            if (token_granted[b]) begin
                capture_dest[b] <= token_to[b];
                capture_forward[b] <= token_forward[b];
                capture_source[b] <= token_source[b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            capture_data[b] = capture_forward[b] ? entry_data[b][capture_source[b]] : bank_read_data[b];
        end
    end

    assign busy = (buffer_count != '0) | (fill_valid != '0) | (capture_valid != '0) | (token_count != 2'd0);

endmodule
