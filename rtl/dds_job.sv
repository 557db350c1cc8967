// Core job control

module dds_job (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_reset,

  // From the slave
  input  logic          slave_in_reset,
  input  logic          start_toggle,
  input  logic [5:0]    snap_width_m1,
  input  logic [9:0]    snap_height_m1,
  input  logic          snap_stride2,
  input  logic          snap_relu,
  input  logic [3:0]    snap_group,

  // To the slave
  output logic          taken_toggle,
  output logic          done_toggle,
  output logic          busy,
  output logic          job_end,
  output logic [31:0]   job_cycles,
  output logic [16:0]   job_pixels,

  // Core job state
  output logic          job_start,
  output logic          job_active,
  output logic [5:0]    cfg_width_m1,
  output logic [9:0]    cfg_height_m1,
  output logic          cfg_stride2,
  output logic          cfg_relu,
  output logic [3:0]    cfg_group,

  // Transfer at the east port, registered
  input  logic          transferred
);

  logic          start_copy;
  logic          load_copy;
  logic          load_copy_q;
  logic          start_event;
  logic [5:0]    last_column;
  logic [9:0]    last_row;
  logic [5:0]    column;
  logic [9:0]    row;
  logic          row_end;

  // Follow the start toggle without an event while either domain is in reset, and for one cycle after
  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
    load_copy_q <= in_reset | slave_in_reset;
  end

  assign load_copy = in_reset | slave_in_reset | load_copy_q;
  assign start_event = (start_toggle ^ start_copy) & ~load_copy;

  // Take the start and copy the snapshot
  always_ff @(posedge clk) begin
    if (start_event) begin
      cfg_width_m1 <= snap_width_m1;
      cfg_height_m1 <= snap_height_m1;
      cfg_stride2 <= snap_stride2;
      cfg_relu <= snap_relu;
      cfg_group <= snap_group;
      last_column <= snap_stride2 ? {1'b0, snap_width_m1[5:1]} : snap_width_m1;
      last_row <= snap_stride2 ? {1'b0, snap_height_m1[9:1]} : snap_height_m1;
    end
  end

  // End the job at the edge after its last transfer.
  // The port handshake is registered before it is counted, which keeps out_ready away from the job state
  // and from the slave's START decision.
  assign row_end = (column == last_column);
  assign job_end = job_active & transferred & row_end & (row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_active <= 1'b0;
      busy <= 1'b0;
      taken_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      job_start <= start_event;
      job_active <= (job_active & ~job_end) | job_start;
      busy <= (busy & ~job_end) | start_event;
      taken_toggle <= taken_toggle ^ start_event;
      done_toggle <= done_toggle ^ job_end;
    end
  end

  // Position of the next pixel to leave
  always_ff @(posedge clk) begin
    if (start_event) begin
      column <= '0;
      row <= '0;
    end else if (job_active & transferred) begin
      column <= row_end ? '0 : column + 1'b1;
      row <= row_end ? row + 1'b1 : row;
    end
  end

  // Job counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cycles <= '0;
      job_pixels <= '0;
    end else if (start_event) begin
      job_cycles <= '0;
      job_pixels <= '0;
    end else begin
      if (busy & ~job_end)
        job_cycles <= job_cycles + 1'b1;
      if (job_active & transferred)
        job_pixels <= job_pixels + 1'b1;
    end
  end

endmodule
