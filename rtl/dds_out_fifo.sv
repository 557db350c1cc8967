// Output FIFO

module dds_out_fifo
  import dds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Result pixel
  input  logic                  in_valid,
  input  logic [63:0]           in_data,

  // East port
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,

  // Transfer at the east port, registered
  output logic                  credit_return
);

  localparam int ENTRIES = FIFO_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][63:0]     entry;
  logic [ENTRIES-1:0]           entry_write;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [POINTER_W-1:0]         write_pointer_step;
  logic [POINTER_W-1:0]         read_pointer_step;
  logic [COUNT_W-1:0]           count;
  logic [COUNT_W-1:0]           count_held;
  logic [COUNT_W-1:0]           count_moved;
  logic                         head_valid;
  logic                         head_free;
  logic                         head_next;
  logic                         store_empty;
  logic                         head_from_store;
  logic                         store_write;
  logic                         head_clk;

  // Take out_ready through as few gates as possible.
  // Everything else that the head decision needs is formed from registers ahead of it.
  assign head_free = ~head_valid | out_ready;
  assign store_empty = (count == '0);
  assign head_next = ~store_empty | in_valid;
  assign head_from_store = head_free & ~store_empty;
  assign store_write = in_valid & ~(head_free & store_empty);

  // Head register, which drives the port, and a copy of its valid bit for the FIFO logic
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      head_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= head_next;
      head_valid <= head_next;
    end
  end

  dds_icg head_gate (
    .clk     (clk),
    .en      (head_free & head_next),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_empty)
      out_data <= in_data;
    else
      out_data <= entry[read_pointer];
  end

  // Storage behind the head, one gate per entry.
  // A result is written at the write pointer even when it goes straight to the head, because that
  // entry is free or, with the store full, is read into the head at the same edge.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clk;
    logic [63:0]  entry_q;

    assign entry_write[index] = in_valid & (write_pointer == POINTER_W'(index));

    dds_icg entry_gate (
      .clk     (clk),
      .en      (entry_write[index]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= in_data;

    assign entry[index] = entry_q;
  end

  // Pointers and count, with both outcomes of the head decision formed ahead
  assign write_pointer_step = (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_step = (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  assign count_held = in_valid ? count + 1'b1 : count;
  assign count_moved = (in_valid | store_empty) ? count : count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_write)
        write_pointer <= write_pointer_step;
      if (head_from_store)
        read_pointer <= read_pointer_step;
      count <= head_free ? count_moved : count_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= head_valid & out_ready;
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  // Credits keep the storage from overflowing
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !(store_write & ~head_from_store & (count == COUNT_W'(ENTRIES))));

  // A pixel written with out_ready high for the last 11 edges is at out_data within two more
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset)
    !(out_ready && $past(out_ready, 1) && $past(out_ready, 2) && $past(out_ready, 3) && $past(out_ready, 4)
      && $past(out_ready, 5) && $past(out_ready, 6) && $past(out_ready, 7) && $past(out_ready, 8)
      && $past(out_ready, 9) && $past(out_ready, 10) && $past(out_ready, 11) && $past(out_ready, 12)
      && $past(in_valid, 2) && ($past(count, 2) > COUNT_W'(2))));
`endif

endmodule
