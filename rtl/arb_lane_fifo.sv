// Sixteen-beat asynchronous FIFO from a lane clock into the core clock.
module arb_lane_fifo import arb_pkg::*; (
  // WRITE SIDE, LANE CLOCK
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [71:0] wr_data,              // {ctrl, data}

  // READ SIDE, CORE CLOCK
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_read,
  output logic        rd_valid,
  output logic [71:0] rd_data,
  output logic        rd_flush,             // read side held in reset
  output logic        overflow_event,

  // TEST
  input  logic        check_enable,         // assertions only
  input  logic        scan_mode,
  input  logic        test_enable
);

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic             write_rst_n;
  logic             read_rst_n;
  logic             read_reset_lane_n;
  logic             write_reset_core_n;

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_core;      // write pointer seen in the core clock
  logic             full;
  logic             write_open;
  logic             dropping;
  logic             write;
  logic             overflow_start;
  logic [DEPTH-1:0] entry_enable;
  logic [71:0]      entry [DEPTH];

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_lane;       // read pointer seen in the lane clock

  // RESETS
  // Each side is also held in reset while the other side's reset input is asserted, and the read side
  // leaves reset only after the write side has, through two chained synchronizers. Both pointers and both
  // pointer synchronizers are zero when the read side starts, so a reset of either side alone leaves the
  // FIFO empty on both sides. Each reset input must be held through at least one edge of its own clock,
  // as a synchronizer output is.
  arb_reset_sync u_read_reset_lane (
    .clk      (wr_clk),
    .rst_in_n (rd_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(read_reset_lane_n)
  );

  assign write_rst_n = wr_rst_n & read_reset_lane_n;

  arb_reset_sync u_write_reset_core (
    .clk      (rd_clk),
    .rst_in_n (write_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(write_reset_core_n)
  );

  assign read_rst_n = rd_rst_n & write_reset_core_n;
  assign rd_flush   = !read_rst_n;

  // WRITE POINTER AND OVERFLOW
  // Writes open one lane cycle after the write side leaves reset. The capture flops then hold the beat
  // of the second edge after the reset input rose, and beats before the third edge must be ignored.
  // After an overflow, beats are dropped up to the next start beat that finds room, so the core side
  // sees the cut packet followed by a whole one.
  assign full           = write_gray == {~read_gray_lane[PTR_W-1:PTR_W-2], read_gray_lane[PTR_W-3:0]};
  assign write          = write_open && wr_valid && !full && (!dropping || wr_data[64 + CTRL_START]);
  assign overflow_start = write_open && wr_valid && full && !dropping;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_bin  <= '0;
      write_gray <= '0;
      dropping   <= 1'b0;
    end else begin
      write_open <= 1'b1;
      if (write) begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (overflow_start) begin
        dropping <= 1'b1;
      end else if (write) begin
        dropping <= 1'b0;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [71:0] word;

    assign entry_enable[i] = write && (write_bin[PTR_W-2:0] == i);

    arb_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_enable[i]),
      .test_enable(test_enable),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // POINTER SYNCHRONIZERS
  for (genvar b = 0; b < PTR_W; b++) begin : g_sync
    arb_sync u_write_gray (
      .clk  (rd_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[b]),
      .q    (write_gray_core[b])
    );

    arb_sync u_read_gray (
      .clk  (wr_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[b]),
      .q    (read_gray_lane[b])
    );
  end

  // READ POINTER
  // An entry is read only after the write pointer that covers it has passed the synchronizer, so the
  // entry has been stable for at least two core cycles when the mux selects it.
  assign rd_valid      = read_gray != write_gray_core;
  assign rd_data       = entry[read_bin[PTR_W-2:0]];
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (rd_read) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // OVERFLOW EPISODES
  arb_toggle_sync u_overflow (
    .src_clk  (wr_clk),
    .src_rst_n(write_rst_n),
    .src_event(overflow_start),
    .dst_clk  (rd_clk),
    .dst_rst_n(read_rst_n),
    .dst_event(overflow_event)
  );

  // CHECKS
  always_ff @(posedge rd_clk) begin
    if (read_rst_n && check_enable) begin
      assert (!rd_read || rd_valid);
    end
  end

endmodule
