// Shared sizes, field positions and transfer types of the arbitrator.
package arb_pkg;

  // SIZING
  localparam int CHANNELS     = 48;               // sizing parameter, 48 to 64, set by the first synthesis
  localparam int CH_W         = $clog2(CHANNELS);
  localparam int LANES        = 4;
  localparam int WINDOW       = 224;              // messages tracked above base
  localparam int MAX_BEATS    = 192;
  localparam int MAX_LINES    = MAX_BEATS / 2;
  localparam int BLOCKS       = 256;
  localparam int BLOCK_LINES  = 4;
  localparam int MAX_BLOCKS   = MAX_LINES / BLOCK_LINES;   // 24, reserved per accepted packet
  localparam int EARLY_BLOCKS = 2 * MAX_BLOCKS;   // 48 blocks open to early packets
  localparam int EARLY_SLOTS  = 64;               // shared early packet table
  localparam int RING_SLOTS   = 32;               // descriptor slots per channel
  localparam int STAMP_W      = 12;
  localparam int SEQ_LOW_W    = 16;               // sequence bits kept for run lookup
  localparam int HOLD_SLACK   = 32;               // core cycles a lane read behind its writer may lag
  // A packet read behind its writer holds the output for up to 464 cycles. Three full lanes
  // of four-beat packets then complete 162 one-block packets and keep three reservations
  // open, and the held packet keeps three blocks.
  localparam int HOLD_PACKETS = 162;
  localparam int CUT_SPACE    = 3 + HOLD_PACKETS + 3 * MAX_BLOCKS;   // 237 unreserved blocks to cut through

  // LANE CONTROL BITS
  localparam int CTRL_START = 0;
  localparam int CTRL_END   = 1;
  localparam int CTRL_EMPTY = 2;                  // 3 bits, unused bytes of the end beat
  localparam int CTRL_FRAME = 5;                  // 3 bits, frame counter on the start beat

  // HEADER FIELDS (start beat)
  localparam int HDR_SEQ     = 0;                 // 32 bits
  localparam int HDR_COUNT   = 32;                // 16 bits
  localparam int HDR_CHANNEL = 48;                // 8 bits

  // HEADER REQUESTS TO THE WINDOW TRACKER
  typedef enum logic [1:0] {
    OP_HEADER = 2'd0,   // classify a new packet
    OP_UNMARK = 2'd1,   // aborted early packet: clear its bits if base has not passed it
    OP_SKIP   = 2'd2,   // register command: skip the head gap, or resynchronize an empty window
    OP_READ   = 2'd3    // register read of a channel's base and state
  } tracker_op_e;

  typedef struct packed {
    tracker_op_e op;
    logic [1:0]  lane;
    logic [7:0]  channel;
    logic [31:0] seq;                             // OP_SKIP: new base for an empty window
    logic [15:0] count;
  } tracker_req_t;

  // VERDICTS
  typedef enum logic [3:0] {
    V_INORDER      = 4'd0,   // accepted, seq equal to base (or first packet of an unsynchronized channel)
    V_EARLY        = 4'd1,   // accepted into the early table
    V_DUPLICATE    = 4'd2,
    V_PARTIAL      = 4'd3,   // overlaps seen messages in part
    V_HEARTBEAT    = 4'd4,   // count of zero
    V_TOO_LONG     = 4'd5,   // count above the window
    V_BEYOND       = 4'd6,   // starts or ends beyond base + 224
    V_EARLY_FULL   = 4'd7,   // early packet refused for space
    V_INORDER_FULL = 4'd8,   // in-order packet refused for space
    V_BAD_CHANNEL  = 4'd9,
    V_UNSYNCED     = 4'd10,  // retransmission or snapshot lane on an unsynchronized channel
    V_UNMARKED     = 4'd11,  // OP_UNMARK: bits cleared, packet to be discarded
    V_PASSED       = 4'd12,  // OP_UNMARK: base has passed the packet, it leaves truncated
    V_SKIPPED      = 4'd13,  // OP_SKIP done
    V_REFUSED      = 4'd14,  // OP_SKIP refused (no descriptor slot for the marker)
    V_READ         = 4'd15   // OP_READ done
  } verdict_e;

  // Broadcast from the tracker's last stage, one per request.
  typedef struct packed {
    verdict_e    kind;
    logic [1:0]  lane;
    logic [CH_W-1:0] channel;
    logic [31:0] seq;                             // packet start; V_SKIPPED: release frontier after the skip
    logic [15:0] count;
    logic        sync;                            // V_INORDER that synchronized the channel
    logic [31:0] skipped;                         // V_SKIPPED: messages declared lost
    logic [31:0] base;                            // V_READ: base after the operation
    logic        synced;                          // V_READ
  } verdict_t;

  // LINES FROM A LANE READER TO THE BUFFER WRITER
  typedef struct packed {
    logic [127:0] data;                           // first beat in [63:0]
    logic         first;                          // holds the header beat
    logic         last;
    logic         two;                            // both beats valid
    logic [2:0]   empty;                          // unused bytes of the last beat
    logic         error;                          // last line of a truncated packet
  } line_t;

  // End of a packet already accepted, from the lane reader.
  typedef enum logic [1:0] {
    END_NONE     = 2'd0,
    END_DONE     = 2'd1,   // complete, last line sent
    END_TRUNCATE = 2'd2,   // aborted, leaves with the lines written and dec_error
    END_DISCARD  = 2'd3    // aborted early packet that was unmarked: free it
  } packet_end_e;

endpackage
