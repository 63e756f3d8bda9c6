// Buffer and release side: accepted packets from the lanes to the decoder port.
module arb_store import arb_pkg::*; import arb_store_pkg::*; (
  input  logic                 clk,                // core clock after the activity gate
  input  logic                 clk_free,           // core clock ahead of the activity gate
  input  logic                 rst_n,
  input  logic                 check_enable,       // assertions only
  output logic                 store_ready,

  // window tracker
  input  logic                 verdict_valid,
  input  verdict_t             verdict,
  output logic                 inorder_space_ok,
  output logic                 early_space_ok,
  output logic [CHANNELS-1:0]  ring_full,

  // lane readers
  input  logic [LANES-1:0]     line_valid,
  input  line_t                line [LANES],
  output logic [LANES-1:0]     line_ready,
  input  logic [LANES-1:0]     end_valid,
  input  packet_end_e          end_kind [LANES],
  output logic [LANES-1:0]     end_ready,
  output logic [LANES-1:0]     hold_cut,
  input  logic [LANES-1:0]     record_closed,

  // decoder
  output logic                 dec_valid,
  output logic [127:0]         dec_data,
  output logic [1:0]           dec_sop,
  output logic [1:0]           dec_eop,
  output logic [5:0]           dec_empty,
  output logic [1:0]           dec_error,
  output logic [3:0]           dec_lane,
  input  logic                 dec_ready,

  // registers
  output logic                 packet_out,
  output logic                 loss_valid,
  output logic [CH_W-1:0]      loss_channel,
  output logic [31:0]          loss_seq,
  output logic [15:0]          loss_count,
  output logic [8:0]           free_blocks,

  // core activity
  output logic                 clock_request,      // some gate of the store opens at the coming edge
  output logic                 wake,

  input  logic                 test_enable
);

  // CORE ACTIVITY
  logic clock_request_free_list;
  logic clock_request_writer;
  logic clock_request_slots;
  logic clock_request_heap;
  logic clock_request_packer;
  logic wake_free_list;
  logic wake_writer;
  logic wake_slots;
  logic wake_heap;
  logic wake_packer;
  logic wake_release;

  // FREE LIST
  logic [BLOCK_W-1:0]      head_block;
  logic                    head_available;
  logic                    head_take;
  logic                    head_early;
  logic [BLOCK_W-1:0]      alloc_block;
  logic                    alloc_available;
  logic                    alloc_take;
  end_event_t              end_event;
  logic [RESERVE_W-1:0]    known_unused;
  logic [RESERVE_W-1:0]    known_unused_early;
  logic [1:0]              release_free;
  logic [1:0][BLOCK_W-1:0] release_block;
  logic                    release_early;
  logic                    early_room_next;
  logic                    link_write;
  logic [BLOCK_W-1:0]      link_write_addr;
  record_t                 link_write_data;
  logic                    link_read;
  logic [BLOCK_W-1:0]      link_addr;
  logic                    link_grant;
  logic                    link_data_valid;
  logic                    fetch_read;
  logic [BLOCK_W-1:0]      fetch_addr;
  logic                    fetch_grant;
  logic                    fetch_data_valid;
  record_t                 read_data;

  arb_free_list u_free_list (
    .clk              (clk),
    .clk_free         (clk_free),
    .clock_request    (clock_request_free_list),
    .wake             (wake_free_list),
    .rst_n            (rst_n),
    .check_enable     (check_enable),
    .test_enable      (test_enable),
    .store_ready      (store_ready),
    .head_block       (head_block),
    .head_available   (head_available),
    .head_take        (head_take),
    .head_early       (head_early),
    .alloc_block      (alloc_block),
    .alloc_available  (alloc_available),
    .alloc_take       (alloc_take),
    .end_event        (end_event),
    .known_unused     (known_unused),
    .known_unused_early(known_unused_early),
    .release_free     (release_free),
    .release_block    (release_block),
    .release_early    (release_early),
    .early_room_next  (early_room_next),
    .inorder_space_ok (inorder_space_ok),
    .early_space_ok   (early_space_ok),
    .free_blocks      (free_blocks),
    .link_write       (link_write),
    .link_write_addr  (link_write_addr),
    .link_write_data  (link_write_data),
    .reader_read      (link_read),
    .reader_addr      (link_addr),
    .reader_grant     (link_grant),
    .reader_data_valid(link_data_valid),
    .fetch_read       (fetch_read),
    .fetch_addr       (fetch_addr),
    .fetch_grant      (fetch_grant),
    .fetch_data_valid (fetch_data_valid),
    .read_data        (read_data)
  );

  // WRITER
  accepted_t                     accepted;
  progress_t [LANES-1:0]         progress;
  logic [LANES-1:0]              waiting_valid;
  logic [LANES-1:0][BLOCK_W-1:0] waiting_head;
  run_t [LANES-1:0]              current_run;
  run_t [LANES-1:0]              waiting_run;
  waiting_line_t [LANES-1:0]     waiting_line;
  logic [1:0]                    bypass_lane;
  logic [127:0]                  bypass_data;
  logic [BANKS-1:0]              read_enable;
  logic [BLOCK_W-1:0]            read_addr;
  logic [BANKS-1:0]              bank_writing;
  logic [BANKS-1:0][127:0]       bank_rdata;

  arb_buffer_writer u_writer (
    .clk            (clk),
    .clk_free       (clk_free),
    .clock_request  (clock_request_writer),
    .wake           (wake_writer),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .test_enable    (test_enable),
    .line_valid     (line_valid),
    .line           (line),
    .line_ready     (line_ready),
    .end_valid      (end_valid),
    .end_kind       (end_kind),
    .end_ready      (end_ready),
    .record_closed  (record_closed),
    .accepted       (accepted),
    .alloc_block    (alloc_block),
    .alloc_available(alloc_available),
    .alloc_take     (alloc_take),
    .link_write     (link_write),
    .link_write_addr(link_write_addr),
    .link_write_data(link_write_data),
    .end_event      (end_event),
    .known_unused   (known_unused),
    .known_unused_early(known_unused_early),
    .loss_valid     (loss_valid),
    .loss_channel   (loss_channel),
    .loss_seq       (loss_seq),
    .loss_count     (loss_count),
    .progress       (progress),
    .current_run    (current_run),
    .waiting_valid  (waiting_valid),
    .waiting_head   (waiting_head),
    .waiting_run    (waiting_run),
    .waiting_line   (waiting_line),
    .bypass_lane    (bypass_lane),
    .bypass_data    (bypass_data),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .bank_writing   (bank_writing),
    .bank_rdata     (bank_rdata)
  );

  // SLOT MANAGER
  logic                             release_idle;
  logic                             heap_busy;
  logic                             cut_valid;
  logic [1:0]                       cut_lane;
  logic [BLOCK_W-1:0]               cut_head;
  logic                             direct_valid;
  logic [CH_W-1:0]                  direct_channel;
  run_t                             direct_run;
  ready_t                           head_ready;
  ready_t                           head_ended;
  logic                             heap_room;
  logic                             resume_ready;
  logic                             resume_valid;
  logic [CH_W-1:0]                  resume_channel;
  ring_head_t                       resume_entry;
  logic [CH_W-1:0]                  entry_channel;
  ring_head_t                       entry;
  logic                             pop;
  logic [CH_W-1:0]                  front_channel;
  logic                             front_valid;
  logic                             advance_valid;
  logic [CH_W-1:0]                  advance_channel;
  logic                             advance_keep;
  logic                             follow_valid;
  logic                             follow_wait;
  logic [CH_W-1:0]                  follow_channel;
  entry_t                           follow_entry;
  logic                             order_valid;
  logic [STAMP_W-1:0]               order_stamp;
  logic                             capture_valid;
  logic [BLOCK_W-1:0]               capture_head;
  logic                             chain_valid;
  logic [BLOCK_W-1:0]               chain_head;
  logic [EARLY_SLOTS-1:0]           run_select;
  logic                             run_remove;
  logic [BLOCK_W-1:0]               run_head;
  logic [SEQ_LOW_W-1:0]             run_end;
  logic                             lookup_valid;
  logic [CH_W-1:0]                  lookup_channel;
  logic [SEQ_LOW_W-1:0]             lookup_key;
  logic                             lookup_grant;
  logic [EARLY_SLOTS-1:0]           lookup_hit;

  arb_slot_manager u_slots (
    .clk            (clk),
    .clk_free       (clk_free),
    .clock_request  (clock_request_slots),
    .wake           (wake_slots),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .test_enable    (test_enable),
    .verdict_valid  (verdict_valid),
    .verdict        (verdict),
    .ring_full      (ring_full),
    .early_room_next(early_room_next),
    .head_block     (head_block),
    .head_take      (head_take),
    .head_early     (head_early),
    .accepted       (accepted),
    .end_event      (end_event),
    .progress       (progress),
    .waiting_valid  (waiting_valid),
    .waiting_head   (waiting_head),
    .release_idle   (release_idle),
    .heap_busy      (heap_busy),
    .free_blocks    (free_blocks),
    .cut_valid      (cut_valid),
    .cut_lane       (cut_lane),
    .cut_head       (cut_head),
    .direct_valid   (direct_valid),
    .direct_channel (direct_channel),
    .direct_run     (direct_run),
    .head_ready     (head_ready),
    .head_ended     (head_ended),
    .heap_room      (heap_room),
    .resume_ready   (resume_ready),
    .resume_valid   (resume_valid),
    .resume_channel (resume_channel),
    .resume_entry   (resume_entry),
    .front_valid    (front_valid),
    .pop            (pop),
    .entry_channel  (entry_channel),
    .entry          (entry),
    .advance_valid  (advance_valid),
    .advance_channel(advance_channel),
    .advance_keep   (advance_keep),
    .follow_valid   (follow_valid),
    .follow_wait    (follow_wait),
    .follow_channel (follow_channel),
    .follow_entry   (follow_entry),
    .capture_valid  (capture_valid),
    .capture_head   (capture_head),
    .chain_valid    (chain_valid),
    .chain_head     (chain_head),
    .run_select     (run_select),
    .run_remove     (run_remove),
    .run_head       (run_head),
    .run_end        (run_end),
    .lookup_valid   (lookup_valid),
    .lookup_channel (lookup_channel),
    .lookup_key     (lookup_key),
    .lookup_grant   (lookup_grant),
    .lookup_hit     (lookup_hit)
  );

  // HEAP
  arb_release_heap u_heap (
    .clk          (clk),
    .clk_free     (clk_free),
    .clock_request(clock_request_heap),
    .wake         (wake_heap),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .test_enable  (test_enable),
    .head_ready   (head_ready),
    .head_ended   (head_ended),
    .room         (heap_room),
    .front_valid  (front_valid),
    .front_channel(front_channel),
    .pop          (pop),
    .order_valid  (order_valid),
    .order_stamp  (order_stamp),
    .busy         (heap_busy)
  );

  // RELEASE ENGINE
  // The sequencer, fetch and line reader run on a clock that stops when no packet is
  // waiting, queued or being read. Reset keeps the clocks running.
  logic    engine_idle;
  logic    reader_idle;
  logic    packer_idle;
  logic    packet_valid;
  packet_t packet;
  logic    packet_take;
  logic    engine_wake;
  logic    reader_wake;
  logic    clk_engine;
  logic    clk_reader;

  assign engine_wake  = !rst_n || !engine_idle || front_valid || direct_valid || resume_valid;
  assign reader_wake  = !rst_n || !reader_idle || cut_valid || packet_valid;
  assign release_idle = engine_idle && reader_idle && packer_idle;

  arb_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_engine)
  );

  arb_clock_gate u_reader_gate (
    .clk        (clk),
    .enable     (reader_wake),
    .test_enable(test_enable),
    .clk_gated  (clk_reader)
  );

  arb_release_engine u_engine (
    .clk             (clk_engine),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .front_valid     (front_valid),
    .front_channel   (front_channel),
    .pop             (pop),
    .order_valid     (order_valid),
    .order_stamp     (order_stamp),
    .entry_channel   (entry_channel),
    .entry           (entry),
    .resume_valid    (resume_valid),
    .resume_channel  (resume_channel),
    .resume_entry    (resume_entry),
    .resume_ready    (resume_ready),
    .direct_valid    (direct_valid),
    .direct_channel  (direct_channel),
    .direct_run      (direct_run),
    .advance_valid   (advance_valid),
    .advance_channel (advance_channel),
    .advance_keep    (advance_keep),
    .follow_valid    (follow_valid),
    .follow_wait     (follow_wait),
    .follow_channel  (follow_channel),
    .follow_entry    (follow_entry),
    .capture_valid   (capture_valid),
    .capture_head    (capture_head),
    .chain_valid     (chain_valid),
    .chain_head      (chain_head),
    .run_select      (run_select),
    .run_remove      (run_remove),
    .run_head        (run_head),
    .run_end         (run_end),
    .lookup_valid    (lookup_valid),
    .lookup_channel  (lookup_channel),
    .lookup_key      (lookup_key),
    .lookup_grant    (lookup_grant),
    .lookup_hit      (lookup_hit),
    .progress        (progress),
    .current_run     (current_run),
    .waiting_valid   (waiting_valid),
    .waiting_head    (waiting_head),
    .waiting_run     (waiting_run),
    .end_event       (end_event),
    .free_blocks     (free_blocks),
    .fetch_read      (fetch_read),
    .fetch_addr      (fetch_addr),
    .fetch_grant     (fetch_grant),
    .fetch_data_valid(fetch_data_valid),
    .read_data       (read_data),
    .packet_valid    (packet_valid),
    .packet          (packet),
    .packet_take     (packet_take),
    .idle            (engine_idle)
  );

  // LINE READER
  logic [2:0]             space;
  logic [2:0]             tail;
  logic [2:0]             reserve_count;
  line_meta_t [3:0]       reserve_meta;
  logic [BANKS-1:0][2:0]  read_slot;
  logic                   fill_bypass;
  logic                   fill_blank;

  arb_release_reader u_reader (
    .clk            (clk_reader),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .packet_valid   (packet_valid),
    .packet         (packet),
    .packet_take    (packet_take),
    .cut_valid      (cut_valid),
    .cut_lane       (cut_lane),
    .cut_head       (cut_head),
    .progress       (progress),
    .waiting_line   (waiting_line),
    .bank_writing   (bank_writing),
    .end_event      (end_event),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .space          (space),
    .tail           (tail),
    .reserve_count  (reserve_count),
    .reserve_meta   (reserve_meta),
    .read_slot      (read_slot),
    .fill_bypass    (fill_bypass),
    .fill_blank     (fill_blank),
    .bypass_lane    (bypass_lane),
    .release_free   (release_free),
    .release_block  (release_block),
    .release_early  (release_early),
    .link_read      (link_read),
    .link_addr      (link_addr),
    .link_grant     (link_grant),
    .link_data_valid(link_data_valid),
    .link_data      (read_data),
    .hold_cut       (hold_cut),
    .idle           (reader_idle)
  );

  // OUTPUT
  arb_output_packer u_packer (
    .clk        (clk),
    .clk_free     (clk_free),
    .clock_request(clock_request_packer),
    .wake         (wake_packer),
    .rst_n      (rst_n),
    .check_enable(check_enable),
    .test_enable(test_enable),
    .reserve_count(reserve_count),
    .reserve_meta (reserve_meta),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .fill_bypass  (fill_bypass),
    .fill_blank   (fill_blank),
    .bank_rdata   (bank_rdata),
    .bypass_data  (bypass_data),
    .space        (space),
    .tail         (tail),
    .idle       (packer_idle),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_sop    (dec_sop),
    .dec_eop    (dec_eop),
    .dec_empty  (dec_empty),
    .dec_error  (dec_error),
    .dec_lane   (dec_lane),
    .dec_ready  (dec_ready),
    .packet_out (packet_out)
  );

  // CORE ACTIVITY
  always_ff @(posedge clk_free) begin
    wake_release <= engine_wake || reader_wake;
  end

  assign clock_request = engine_wake || reader_wake || clock_request_free_list || clock_request_writer
                         || clock_request_slots || clock_request_heap || clock_request_packer;
  assign wake          = wake_release || wake_free_list || wake_writer || wake_slots || wake_heap || wake_packer;

  // CHECKS
  always_ff @(posedge clk_free) begin
    if (rst_n && check_enable) begin
      assert (!(verdict_valid && (verdict.kind == V_INORDER || verdict.kind == V_EARLY) && !head_available))
        else $error("no free block for an accepted packet");
    end
  end

endmodule
