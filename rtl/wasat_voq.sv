// The Wasat-VOQ slice, with the tail and head caches of its queues and their HBM spill and refill.

module wasat_voq #(
    parameter int NUM_QUEUES = 64
) (
    // Clocks, resets and scan
    input  logic         clk_core,
    input  logic         pclk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         presetn,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out,

    // Ingress
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [5:0]   in_queue,
    input  logic [5:0]   in_bytes,
    input  logic         in_eop,

    // Dequeue
    input  logic         deq_req_valid,
    output logic         deq_req_ready,
    input  logic [5:0]   deq_req_queue,
    output logic         deq_cell_valid,
    output logic [5:0]   deq_cell_queue,
    output logic [255:0] deq_cell_data,

    // HBM write
    output logic         hbm_wr_valid,
    input  logic         hbm_wr_ready,
    output logic [27:0]  hbm_wr_addr,
    output logic [255:0] hbm_wr_data,
    output logic         hbm_wr_last,

    // HBM read
    output logic         hbm_rd_req_valid,
    input  logic         hbm_rd_req_ready,
    output logic [27:0]  hbm_rd_req_addr,
    output logic [7:0]   hbm_rd_req_tag,
    input  logic         hbm_rd_valid,
    output logic         hbm_rd_ready,
    input  logic [255:0] hbm_rd_data,
    input  logic [7:0]   hbm_rd_tag,
    input  logic         hbm_rd_last,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    localparam int BUFFER_DEPTH = 2;
    localparam int CELL_ENTRIES = 4;
    localparam int CELL_BITS = 2;
    localparam int BURSTS = 2;
    localparam int RETURN_ENTRIES = 3;

    // CLOCKS AND RESETS
    logic clk_free;
    logic gclk_in;
    logic gclk_mem;
    logic gclk_out;
    logic pclk_root;
    logic core_reset;
    logic apb_reset;
    logic core_reset_apb;
    logic apb_reset_core;
    logic wake_in;
    logic wake_mem;
    logic wake_out;
    logic open_in;
    logic open_mem;
    logic open_out;

    // QUEUE STATE
    logic [NUM_QUEUES-1:0][4:0] fill;
    logic [NUM_QUEUES-1:0][2:0] tail_wr;
    logic [NUM_QUEUES-1:0][7:0] slot_bank;
    logic [NUM_QUEUES-1:0][2:0] tail_rd;
    logic [NUM_QUEUES-1:0][2:0] head_res;
    logic [NUM_QUEUES-1:0][2:0] head_rd;
    logic [NUM_QUEUES-1:0][3:0] head_valid;
    logic [NUM_QUEUES-1:0][3:0] waiting;
    logic [NUM_QUEUES-1:0][1:0] reads_out;
    logic [NUM_QUEUES-1:0]      in_hbm;
    logic [NUM_QUEUES-1:0]      unread;
    logic [NUM_QUEUES-1:0]      region_full;

    // INGRESS TO TAIL
    logic             ingress_write;
    logic [5:0]       ingress_queue;
    logic [4:0]       ingress_fill;
    logic             ingress_complete;
    logic             ingress_bank_write;
    logic [1:0]       ingress_bank_slot;
    logic [1:0]       ingress_bank;
    logic [3:0]       bank_space;
    logic [3:0][3:0]  bank_load;
    logic             merge_grant;
    logic             beat_advance;
    logic [5:0]       beat_queue;
    logic [255:0]     beat_data;
    logic             merge_valid;
    logic [1:0]       merge_bank;
    logic [31:0]      merge_mask;
    logic [4:0]       merge_start;
    logic [5:0]       merge_end;
    logic             write_valid;
    logic [1:0]       write_bank;
    logic             completed_valid;
    logic [5:0]       completed_queue;
    logic             event_beat_stored;
    logic             event_eop_stored;
    logic             event_drop;
    logic             event_bad_beat;

    // DRAIN, TAIL AND BURST BUFFER
    logic [1:0]                      token_write_pointer;
    logic [1:0]                      token_read_pointer;
    logic [1:0][5:0]                 token_queue;
    logic [1:0][3:0]                 token_banks;
    logic [1:0]                      token_pair;
    logic [1:0][1:0][CELL_BITS-1:0]  token_dest;
    logic [3:0]                      capture_valid;
    logic [3:0][CELL_BITS-1:0]       capture_dest;
    logic [3:0][255:0]               capture_data;
    logic                            drain_issue;
    logic [NUM_QUEUES-1:0]           drain_grant;
    logic                            drain_spill;
    logic                            drain_fire;
    logic [5:0]                      drain_fire_queue;
    logic                            drain_fire_spill;
    logic [CELL_BITS-1:0]            drain_fire_first;
    logic [CELL_BITS-1:0]            drain_fire_second;
    logic [1:0]                      move_slot;
    logic [NUM_QUEUES-1:0]           drain_ready;
    logic                            spill_event;
    logic                            move_event;
    logic [13:0]                     spill_burst;
    logic [CELL_BITS-1:0]            free_first;
    logic [CELL_BITS-1:0]            free_second;
    logic                            free_one;
    logic                            free_two;
    logic                            burst_room;
    logic                            burst_event;
    logic [5:0]                      burst_event_queue;

    // REFILL, HEAD AND DEQUEUE
    logic                            refill_issue;
    logic [NUM_QUEUES-1:0]           refill_grant;
    logic                            read_event;
    logic [5:0]                      read_event_queue;
    logic [13:0]                     read_burst;
    logic                            return_event;
    logic [5:0]                      return_event_queue;
    logic [RETURN_ENTRIES-1:0]        return_offer;
    logic [RETURN_ENTRIES-1:0][5:0]   return_queue;
    logic [RETURN_ENTRIES-1:0][1:0]   return_slot;
    logic [RETURN_ENTRIES-1:0][255:0] return_data;
    logic [RETURN_ENTRIES-1:0]        return_taken;
    logic [RETURN_ENTRIES-1:0]        return_take_now;
    logic [CELL_ENTRIES-1:0]         move_offer;
    logic [CELL_ENTRIES-1:0][5:0]    move_queue;
    logic [CELL_ENTRIES-1:0][1:0]    move_head_slot;
    logic [CELL_ENTRIES-1:0][255:0]  cell_data;
    logic [CELL_ENTRIES-1:0]         move_taken;
    logic [CELL_ENTRIES-1:0]         move_take_now;
    logic [3:0]                      head_write;
    logic [3:0][5:0]                 head_write_queue;
    logic [3:0][1:0]                 head_write_slot;
    logic                            lookup_write;
    logic [NUM_QUEUES-1:0]           lookup_grant;
    logic                            lookup_resolve;
    logic                            read_valid;
    logic [1:0]                      read_bank;
    logic [5:0]                      read_queue;
    logic [3:0][255:0]               read_data;

    // APB
    logic        request;
    logic [11:0] request_address;
    logic        request_write;
    logic [7:0]  request_write_data;
    logic        acknowledge;
    logic [31:0] acknowledge_data;
    logic        acknowledge_error;
    logic [7:0]  hbm_base;
    logic [5:0]  queue_select;
    logic [27:0] queue_status;

    // BUSY SUMMARIES
    logic ingress_busy;
    logic tail_busy;
    logic drain_busy;
    logic spill_busy;
    logic refill_busy;
    logic head_busy;
    logic dequeue_busy;

    // The chains are stitched after placement
    assign scan_out = '0;

    voq_clock_ctrl u_clock_ctrl (
        .clk_core       (clk_core),
        .pclk           (pclk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .core_rst_n     (core_rst_n),
        .presetn        (presetn),
        .wake_in        (wake_in),
        .wake_mem       (wake_mem),
        .wake_out       (wake_out),
        .clk_free       (clk_free),
        .gclk_in        (gclk_in),
        .gclk_mem       (gclk_mem),
        .gclk_out       (gclk_out),
        .pclk_root      (pclk_root),
        .core_reset     (core_reset),
        .apb_reset      (apb_reset),
        .core_reset_apb (core_reset_apb),
        .apb_reset_core (apb_reset_core)
    );

    voq_queue_state #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_queue_state (
        .clk_free           (clk_free),
        .gclk_in            (gclk_in),
        .gclk_mem           (gclk_mem),
        .gclk_out           (gclk_out),
        .core_reset         (core_reset),
        .ingress_write      (ingress_write),
        .ingress_queue      (ingress_queue),
        .ingress_fill       (ingress_fill),
        .ingress_complete   (ingress_complete),
        .ingress_bank_write (ingress_bank_write),
        .ingress_bank_slot  (ingress_bank_slot),
        .ingress_bank       (ingress_bank),
        .drain_issue        (drain_issue),
        .drain_grant        (drain_grant),
        .drain_spill        (drain_spill),
        .spill_event        (spill_event),
        .spill_event_queue  (drain_fire_queue),
        .spill_burst        (spill_burst),
        .burst_event        (burst_event),
        .burst_event_queue  (burst_event_queue),
        .refill_issue       (refill_issue),
        .refill_grant       (refill_grant),
        .read_event         (read_event),
        .read_event_queue   (read_event_queue),
        .read_burst         (read_burst),
        .return_event       (return_event),
        .return_event_queue (return_event_queue),
        .lookup_write       (lookup_write),
        .lookup_grant       (lookup_grant),
        .lookup_resolve     (lookup_resolve),
        .head_write         (head_write),
        .head_write_queue   (head_write_queue),
        .head_write_slot    (head_write_slot),
        .queue_select       (queue_select),
        .queue_status       (queue_status),
        .port_beat          (in_valid),
        .port_request       (deq_req_valid),
        .busy_in            (ingress_busy | tail_busy),
        .busy_mem           (drain_busy | spill_busy | refill_busy),
        .busy_out           (head_busy | dequeue_busy),
        .wake_in            (wake_in),
        .wake_mem           (wake_mem),
        .wake_out           (wake_out),
        .open_in            (open_in),
        .open_mem           (open_mem),
        .open_out           (open_out),
        .fill               (fill),
        .tail_wr            (tail_wr),
        .slot_bank          (slot_bank),
        .tail_rd            (tail_rd),
        .head_res           (head_res),
        .head_rd            (head_rd),
        .head_valid         (head_valid),
        .waiting            (waiting),
        .reads_out          (reads_out),
        .in_hbm             (in_hbm),
        .unread             (unread),
        .region_full        (region_full)
    );

    voq_ingress #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_ingress (
        .clk_free           (clk_free),
        .gclk_in            (gclk_in),
        .core_reset         (core_reset),
        .open_in            (open_in),
        .wake_in            (wake_in),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_data            (in_data),
        .in_queue           (in_queue),
        .in_bytes           (in_bytes),
        .in_eop             (in_eop),
        .fill               (fill),
        .tail_wr            (tail_wr),
        .slot_bank          (slot_bank),
        .tail_rd            (tail_rd),
        .region_full        (region_full),
        .drain_fire         (drain_fire),
        .drain_fire_queue   (drain_fire_queue),
        .drain_fire_spill   (drain_fire_spill),
        .drain_ready        (drain_ready),
        .ingress_write      (ingress_write),
        .ingress_queue      (ingress_queue),
        .ingress_fill       (ingress_fill),
        .ingress_complete   (ingress_complete),
        .ingress_bank_write (ingress_bank_write),
        .ingress_bank_slot  (ingress_bank_slot),
        .ingress_bank       (ingress_bank),
        .bank_space         (bank_space),
        .bank_load          (bank_load),
        .merge_grant        (merge_grant),
        .beat_advance       (beat_advance),
        .beat_queue         (beat_queue),
        .beat_data          (beat_data),
        .merge_valid        (merge_valid),
        .merge_bank         (merge_bank),
        .merge_mask         (merge_mask),
        .merge_start        (merge_start),
        .merge_end          (merge_end),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .event_beat_stored  (event_beat_stored),
        .event_eop_stored   (event_eop_stored),
        .event_drop         (event_drop),
        .event_bad_beat     (event_bad_beat),
        .completed_valid    (completed_valid),
        .completed_queue    (completed_queue),
        .busy               (ingress_busy)
    );

    voq_tail_cache #(
        .BUFFER_DEPTH (BUFFER_DEPTH),
        .CELL_BITS    (CELL_BITS)
    ) u_tail_cache (
        .gclk_in             (gclk_in),
        .core_reset          (core_reset),
        .beat_advance        (beat_advance),
        .beat_queue          (beat_queue),
        .beat_data           (beat_data),
        .merge_valid         (merge_valid),
        .merge_bank          (merge_bank),
        .merge_mask          (merge_mask),
        .merge_start         (merge_start),
        .merge_end           (merge_end),
        .write_valid         (write_valid),
        .write_bank          (write_bank),
        .bank_space          (bank_space),
        .bank_load           (bank_load),
        .merge_grant         (merge_grant),
        .token_write_pointer (token_write_pointer),
        .token_queue         (token_queue),
        .token_banks         (token_banks),
        .token_pair          (token_pair),
        .token_dest          (token_dest),
        .token_read_pointer  (token_read_pointer),
        .capture_valid       (capture_valid),
        .capture_dest        (capture_dest),
        .capture_data        (capture_data),
        .busy                (tail_busy)
    );

    voq_drain #(
        .NUM_QUEUES (NUM_QUEUES),
        .CELL_BITS  (CELL_BITS)
    ) u_drain (
        .gclk_mem            (gclk_mem),
        .core_reset          (core_reset),
        .tail_wr             (tail_wr),
        .tail_rd             (tail_rd),
        .slot_bank           (slot_bank),
        .head_res            (head_res),
        .head_rd             (head_rd),
        .waiting             (waiting),
        .in_hbm              (in_hbm),
        .region_full         (region_full),
        .completed_valid     (completed_valid),
        .completed_queue     (completed_queue),
        .free_first          (free_first),
        .free_second         (free_second),
        .free_one            (free_one),
        .free_two            (free_two),
        .burst_room          (burst_room),
        .token_write_pointer (token_write_pointer),
        .token_queue         (token_queue),
        .token_banks         (token_banks),
        .token_pair          (token_pair),
        .token_dest          (token_dest),
        .token_read_pointer  (token_read_pointer),
        .drain_issue         (drain_issue),
        .drain_grant         (drain_grant),
        .drain_spill         (drain_spill),
        .drain_fire          (drain_fire),
        .drain_fire_queue    (drain_fire_queue),
        .drain_fire_spill    (drain_fire_spill),
        .drain_fire_first    (drain_fire_first),
        .drain_fire_second   (drain_fire_second),
        .move_slot           (move_slot),
        .drain_ready         (drain_ready),
        .busy                (drain_busy)
    );

    assign spill_event = drain_fire & drain_fire_spill;
    assign move_event = drain_fire & ~drain_fire_spill;

    voq_spill #(
        .CELL_ENTRIES (CELL_ENTRIES),
        .CELL_BITS    (CELL_BITS),
        .BURSTS       (BURSTS)
    ) u_spill (
        .gclk_mem           (gclk_mem),
        .core_reset         (core_reset),
        .hbm_base           (hbm_base),
        .free_first         (free_first),
        .free_second        (free_second),
        .free_one           (free_one),
        .free_two           (free_two),
        .burst_room         (burst_room),
        .drain_issue        (drain_issue),
        .drain_spill        (drain_spill),
        .spill_event        (spill_event),
        .spill_event_queue  (drain_fire_queue),
        .spill_event_first  (drain_fire_first),
        .spill_event_second (drain_fire_second),
        .spill_burst        (spill_burst),
        .move_event         (move_event),
        .move_event_queue   (drain_fire_queue),
        .move_event_entry   (drain_fire_first),
        .move_event_slot    (move_slot),
        .capture_valid      (capture_valid),
        .capture_dest       (capture_dest),
        .capture_data       (capture_data),
        .move_offer         (move_offer),
        .move_queue         (move_queue),
        .move_slot          (move_head_slot),
        .cell_data          (cell_data),
        .move_taken         (move_taken),
        .move_take_now      (move_take_now),
        .hbm_wr_valid       (hbm_wr_valid),
        .hbm_wr_ready       (hbm_wr_ready),
        .hbm_wr_addr        (hbm_wr_addr),
        .hbm_wr_data        (hbm_wr_data),
        .hbm_wr_last        (hbm_wr_last),
        .burst_event        (burst_event),
        .burst_event_queue  (burst_event_queue),
        .busy               (spill_busy)
    );

    voq_refill #(
        .NUM_QUEUES     (NUM_QUEUES),
        .RETURN_ENTRIES (RETURN_ENTRIES)
    ) u_refill (
        .gclk_mem           (gclk_mem),
        .clk_free           (clk_free),
        .core_reset         (core_reset),
        .open_mem           (open_mem),
        .hbm_base           (hbm_base),
        .unread             (unread),
        .head_res           (head_res),
        .head_rd            (head_rd),
        .reads_out          (reads_out),
        .waiting            (waiting),
        .refill_issue       (refill_issue),
        .refill_grant       (refill_grant),
        .read_event         (read_event),
        .read_event_queue   (read_event_queue),
        .read_burst         (read_burst),
        .hbm_rd_req_valid   (hbm_rd_req_valid),
        .hbm_rd_req_ready   (hbm_rd_req_ready),
        .hbm_rd_req_addr    (hbm_rd_req_addr),
        .hbm_rd_req_tag     (hbm_rd_req_tag),
        .hbm_rd_valid       (hbm_rd_valid),
        .hbm_rd_ready       (hbm_rd_ready),
        .hbm_rd_data        (hbm_rd_data),
        .hbm_rd_tag         (hbm_rd_tag),
        .hbm_rd_last        (hbm_rd_last),
        .return_offer       (return_offer),
        .return_queue       (return_queue),
        .return_slot        (return_slot),
        .return_data        (return_data),
        .return_taken       (return_taken),
        .return_take_now    (return_take_now),
        .return_event       (return_event),
        .return_event_queue (return_event_queue),
        .busy               (refill_busy)
    );

    voq_head_cache #(
        .CELL_ENTRIES   (CELL_ENTRIES),
        .RETURN_ENTRIES (RETURN_ENTRIES)
    ) u_head_cache (
        .gclk_out         (gclk_out),
        .core_reset       (core_reset),
        .open_out         (open_out),
        .read_valid       (read_valid),
        .read_bank        (read_bank),
        .read_queue       (read_queue),
        .read_data        (read_data),
        .return_offer     (return_offer),
        .return_queue     (return_queue),
        .return_slot      (return_slot),
        .return_data      (return_data),
        .return_taken     (return_taken),
        .return_take_now  (return_take_now),
        .move_offer       (move_offer),
        .move_queue       (move_queue),
        .move_slot        (move_head_slot),
        .cell_data        (cell_data),
        .move_taken       (move_taken),
        .move_take_now    (move_take_now),
        .head_write       (head_write),
        .head_write_queue (head_write_queue),
        .head_write_slot  (head_write_slot),
        .busy             (head_busy)
    );

    voq_dequeue #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_dequeue (
        .clk_free       (clk_free),
        .gclk_out       (gclk_out),
        .core_reset     (core_reset),
        .open_out       (open_out),
        .deq_req_valid  (deq_req_valid),
        .deq_req_ready  (deq_req_ready),
        .deq_req_queue  (deq_req_queue),
        .deq_cell_valid (deq_cell_valid),
        .deq_cell_queue (deq_cell_queue),
        .deq_cell_data  (deq_cell_data),
        .head_rd        (head_rd),
        .head_valid     (head_valid),
        .waiting        (waiting),
        .lookup_write   (lookup_write),
        .lookup_grant   (lookup_grant),
        .lookup_resolve (lookup_resolve),
        .read_valid     (read_valid),
        .read_bank      (read_bank),
        .read_queue     (read_queue),
        .read_data      (read_data),
        .busy           (dequeue_busy)
    );

    voq_apb_bridge u_apb_bridge (
        .pclk_root          (pclk_root),
        .apb_reset          (apb_reset),
        .core_reset_apb     (core_reset_apb),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error)
    );

    voq_apb_regs #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_apb_regs (
        .clk_free           (clk_free),
        .core_reset         (core_reset),
        .apb_reset_core     (apb_reset_core),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error),
        .event_beat_stored  (event_beat_stored),
        .event_eop_stored   (event_eop_stored),
        .event_drop         (event_drop),
        .event_bad_beat     (event_bad_beat),
        .event_cell_out     (deq_cell_valid),
        .queue_status       (queue_status),
        .hbm_base           (hbm_base),
        .queue_select       (queue_select)
    );

endmodule
