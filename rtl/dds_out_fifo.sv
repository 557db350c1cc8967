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

  // Transfer at the east port, now and registered
  output logic                  transfer,
  output logic                  credit_return
);

  localparam int ENTRIES = FIFO_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][63:0]     entry;
  logic [ENTRIES-1:0]           entry_write;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [COUNT_W-1:0]           count;
  logic                         head_free;
  logic                         store_empty;
  logic                         head_from_store;
  logic                         head_from_input;
  logic                         store_write;
  logic                         head_load;
  logic                         head_clk;

  assign transfer = out_valid & out_ready;
  assign head_free = ~out_valid | out_ready;
  assign store_empty = (count == '0);
  assign head_from_store = head_free & ~store_empty;
  assign head_from_input = head_free & store_empty & in_valid;
  assign store_write = in_valid & ~head_from_input;
  assign head_load = head_from_store | head_from_input;

  // Head register, which drives the port
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else if (head_free)
      out_valid <= ~store_empty | in_valid;
  end

  dds_icg head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_store)
      out_data <= entry[read_pointer];
    else
      out_data <= in_data;
  end

  // Storage behind the head, one gate per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clk;
    logic [63:0]  entry_q;

    assign entry_write[index] = store_write & (write_pointer == POINTER_W'(index));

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

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_write)
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      if (head_from_store)
        read_pointer <= (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      if (store_write & ~head_from_store)
        count <= count + 1'b1;
      else if (head_from_store & ~store_write)
        count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= transfer;
  end

  // Credits keep the storage from overflowing
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(store_write & ~head_from_store & (count == COUNT_W'(ENTRIES))));

  // A pixel written with out_ready high for the last 11 edges is at out_data within two more
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(out_ready && $past(out_ready, 1) && $past(out_ready, 2) && $past(out_ready, 3) && $past(out_ready, 4)
      && $past(out_ready, 5) && $past(out_ready, 6) && $past(out_ready, 7) && $past(out_ready, 8)
      && $past(out_ready, 9) && $past(out_ready, 10) && $past(out_ready, 11) && $past(out_ready, 12)
      && $past(in_valid, 2) && ($past(count, 2) > COUNT_W'(2))));

endmodule
