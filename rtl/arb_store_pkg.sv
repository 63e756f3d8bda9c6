// Types passed between the units of the buffer and release side.
package arb_store_pkg;

  import arb_pkg::*;

  // SIZES
  localparam int BLOCK_W   = $clog2(BLOCKS);          // block number
  localparam int LINE_W    = $clog2(MAX_LINES + 1);   // line count of a packet, 0 to 96
  localparam int INDEX_W   = $clog2(MAX_BLOCKS);      // block index inside a packet
  localparam int SLOT_W    = $clog2(RING_SLOTS);
  localparam int EARLY_W   = $clog2(EARLY_SLOTS);
  localparam int BANKS     = BLOCK_LINES;
  localparam int RESERVE_W = 9;                       // block counters, 0 to 256
  localparam int SLOTS     = 7;                       // lines waiting for the packer

  // HOW AN ACCEPTED PACKET IS QUEUED
  typedef enum logic [1:0] {
    QUEUE_RING  = 2'd0,   // descriptor slot in its channel's ring
    QUEUE_CHAIN = 2'd1,   // next-packet table behind a full ring
    QUEUE_EARLY = 2'd2    // early table
  } queue_e;

  // Run that follows a packet, found when the packet was accepted.
  typedef struct packed {
    logic               valid;
    logic [EARLY_W-1:0] index;                        // early table entry that starts it
  } run_t;

  // Accepted packet handed to the writer one cycle after its verdict.
  typedef struct packed {
    logic               valid;
    logic [1:0]         lane;
    queue_e             queued_in;
    logic [CH_W-1:0]    channel;
    logic [BLOCK_W-1:0] head;
    logic [STAMP_W-1:0] stamp;
    run_t               run;
    logic [31:0]        seq;
    logic [7:0]         count;
  } accepted_t;

  // End of a packet as seen by every unit that may hold it.
  typedef struct packed {
    logic               valid;
    logic [1:0]         lane;
    queue_e             queued_in;
    logic               discard;                      // unmarked early packet, freed without output
    logic               error;
    logic [CH_W-1:0]    channel;
    logic [BLOCK_W-1:0] head;
    logic [STAMP_W-1:0] stamp;
    logic [BLOCK_W-1:0] link;                         // second block, or the head for one block
    logic [BLOCK_W-1:0] last_block;
    logic [INDEX_W:0]   blocks;                       // blocks in use, 1 to 24
    logic [LINE_W-1:0]  lines;
    logic               last_two;
    logic [2:0]         last_empty;
    run_t               run;
  } end_event_t;

  // Packet record on the free-list word of the head block.
  typedef struct packed {
    logic [2:0]         spare;
    run_t               run;
    logic [1:0]         lane;
    logic               error;
    logic [2:0]         last_empty;
    logic               last_two;
    logic [LINE_W-1:0]  lines;
    logic [BLOCK_W-1:0] link;
  } record_t;

  // Packet in release order, from the sequencer to the fetch stage.
  typedef struct packed {
    logic [CH_W-1:0]    channel;
    logic [BLOCK_W-1:0] head;
    queue_e             queued_in;
  } token_t;

  // Packet ready for the line reader.
  typedef struct packed {
    logic               inflight;                     // still being written, read behind its writer
    logic               early;
    logic [1:0]         lane;
    logic [BLOCK_W-1:0] head;
    logic [BLOCK_W-1:0] link;
    logic [LINE_W-1:0]  lines;
    logic               last_two;
    logic [2:0]         last_empty;
    logic               error;
  } packet_t;

  // Write progress of the packet a lane is sending.
  typedef struct packed {
    logic               valid;
    logic [BLOCK_W-1:0] head;
    logic [LINE_W-1:0]  lines;                        // lines granted to a bank write
    logic [LINE_W-1:0]  in_bank;                      // lines whose bank write is done
    logic               newest_last;                  // flags of the newest granted line
    logic               newest_two;
    logic [2:0]         newest_empty;
    logic               newest_error;
  } progress_t;

  // Line waiting in a lane's input register, offered to the reader for bypass.
  typedef struct packed {
    logic               valid;
    logic [LINE_W-1:0]  index;                        // its line number in the packet
    logic               last;
    logic               two;
    logic [2:0]         empty;
    logic               error;
  } waiting_line_t;

  // Description of a line held for the packer.
  typedef struct packed {
    logic               first;
    logic               last;
    logic               two;
    logic [2:0]         empty;
    logic               error;
    logic [1:0]         lane;
  } line_meta_t;

  // Descriptor word: one ring entry of a channel.
  typedef struct packed {
    logic               marker;
    logic [STAMP_W-1:0] stamp;
    logic [BLOCK_W-1:0] head;
    run_t               run;
  } entry_t;

  // Ring head of a channel as the sequencer needs it.
  typedef struct packed {
    logic               marker;
    logic [BLOCK_W-1:0] head;
    run_t               run;
  } ring_head_t;

  // Channel whose ring head has become releasable, for the heap.
  typedef struct packed {
    logic               valid;
    logic [CH_W-1:0]    channel;
    logic [STAMP_W-1:0] stamp;
  } ready_t;

endpackage
