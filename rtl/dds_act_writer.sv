// Activation writer

module dds_act_writer
  import dds_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // Activation stream
  input  logic                    act_valid,
  output logic                    act_ready,
  input  logic [127:0]            act_data,

  // Job
  input  logic                    job_start,
  input  logic                    job_active,
  input  logic [5:0]              cfg_width_m1,
  input  logic [9:0]              cfg_height_m1,
  input  logic                    cfg_stride2,

  // Rolling buffer
  input  logic [9:0]              oldest_row,
  output logic [10:0]             rows_done,

  // Bank write bus
  output logic [BANKS-1:0]        write_en,
  output logic [BANK_ROWS-1:0][ADDR_W-1:0] write_addr,
  output logic [1:0][63:0]        write_data
);

  // Beat position at the port
  logic       beat_more;
  logic [4:0] beat;
  logic [9:0] row;
  logic       row_end;
  logic       ready;
  logic       transfer;

  assign row_end = beat == cfg_width_m1[5:1];
  assign transfer = act_valid && ready;

  // Highest row that may be written
  logic [11:0] row_limit;

  assign row_limit = (cfg_stride2 ? {1'b0, oldest_row, 1'b0} : {2'b0, oldest_row}) + 12'd22;

  // Decide ready for the next cycle.
  // Both outcomes come from registers, and the transfer only chooses between them.
  logic ready_next;

  always_comb begin
    logic row_room;
    logic next_row_room;
    logic stay;
    logic step;
    row_room = {2'b0, row} <= row_limit;
    next_row_room = {2'b0, row} < row_limit;
    stay = job_active && beat_more && row_room;
    step = job_active && !(row_end && (row == cfg_height_m1)) && (row_end ? next_row_room : row_room);
    if (job_start) begin
      ready_next = 1'b1;
    end else if (transfer) begin
      ready_next = step;
    end else begin
      ready_next = stay;
    end
  end

  // Keep a copy of ready for the beat logic, so that the port register drives the port alone
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      act_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      act_ready <= ready_next;
      ready <= ready_next;
    end
  end

  // Beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_more <= 1'b0;
      beat <= '0;
      row <= '0;
    end else if (job_start) begin
      beat_more <= 1'b1;
      beat <= '0;
      row <= '0;
    end else if (transfer) begin
      if (row_end) begin
        beat_more <= row != cfg_height_m1;
        beat <= '0;
        row <= row + 10'd1;
      end else begin
        beat <= beat + 5'd1;
      end
    end
  end

  // Port register
  logic         port_valid;
  logic         port_row_end;
  logic [127:0] port_data;
  logic [1:0]   port_bank_row;
  logic         port_bank_pair;
  logic         port_upper;
  logic [6:0]   port_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= act_data;
    port_row_end <= row_end;
    port_bank_row <= row[1:0];
    port_bank_pair <= beat[0];
    port_upper <= !(row_end && !cfg_width_m1[0]);
    port_addr <= {row[4:2], beat[4:1]};
  end

  // Mid-array register, which drives the bank write pins
  logic bus_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= '0;
      bus_row_end <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_en[b] <= port_valid && (b / 4 == int'(port_bank_row)) && ((b / 2) % 2 == int'(port_bank_pair))
                       && ((b % 2 == 0) || port_upper);
      end
      bus_row_end <= port_valid && port_row_end;
    end
  end

  // Drive each row of banks from its own copy of the write address
  always_ff @(posedge clk) begin
    for (int bank_row = 0; bank_row < BANK_ROWS; bank_row++) begin
      write_addr[bank_row] <= port_addr;
    end
    write_data <= port_data;
  end

  // Count a row at the edge that writes its last beat
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      rows_done <= '0;
    end else if (bus_row_end) begin
      rows_done <= rows_done + 11'd1;
    end
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  // Check the bus
  writer_two_banks: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) $countones(write_en) <= 2)
    else $error("beat written to more than two banks");
`endif

endmodule
