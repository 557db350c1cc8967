// Offset and parameter ingest

module dds_prm_ingest
  import dds_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  // Offset and parameter stream
  input  logic                     prm_valid,
  output logic                     prm_ready,
  input  logic [1:0]               prm_tag,
  input  logic [127:0]             prm_data,

  // Job
  input  logic                     job_start,
  input  logic                     job_active,
  input  logic [5:0]               cfg_width_m1,
  input  logic [9:0]               cfg_height_m1,
  input  logic                     cfg_stride2,
  input  logic [3:0]               cfg_group,

  // Offset buffers to the sequencer
  output logic [1:0]               offset_full,
  input  logic                     offset_read,
  input  logic                     offset_read_buffer,
  input  logic [7:0]               offset_read_addr,
  output logic [127:0]             offset_read_data,
  input  logic [1:0]               offset_release,

  // Parameter registers
  output logic                     params_loaded,
  output logic [8:0][7:0][7:0]     kernel,
  output logic [7:0][31:0]         bias,
  output booth_t [7:0][3:0][BOOTH_DIGITS-1:0] scale,
  output logic [7:0][5:0]          shift
);

  localparam logic [1:0] TAG_OFFSET = 2'd0;
  localparam logic [1:0] TAG_LOW = 2'd1;
  localparam logic [1:0] TAG_HIGH = 2'd2;
  localparam logic [1:0] TAG_ADDRESS = 2'd3;

  // Output size and offset words per row
  logic [5:0] out_width_m1;
  logic [9:0] out_height_m1;
  logic [7:0] row_words_m1;

  assign out_width_m1 = cfg_stride2 ? {1'b0, cfg_width_m1[5:1]} : cfg_width_m1;
  assign out_height_m1 = cfg_stride2 ? {1'b0, cfg_height_m1[9:1]} : cfg_height_m1;

  // Register the row length, which only changes between jobs
  always_ff @(posedge clk) begin
    logic [9:0] entries;
    entries = 10'd9 * ({4'd0, out_width_m1} + 10'd1);
    row_words_m1 <= 8'((entries + 10'd3) >> 2) - 8'd1;
  end

  // Parameter read window at the start of a job
  logic [2:0] start_count;
  logic [2:0] start_count_next;
  logic       param_read;
  logic [1:0] param_read_word;

  always_comb begin
    if (job_start) begin
      start_count_next = 3'd5;
    end else if (start_count != 3'd0) begin
      start_count_next = start_count - 3'd1;
    end else begin
      start_count_next = 3'd0;
    end
    param_read = (start_count != 3'd0) && (start_count != 3'd5);
    param_read_word = 2'(3'd4 - start_count);
  end

  // Offset word position at the port, and the position counted up to the beat in the input register
  logic       offset_more;
  logic [7:0] offset_word;
  logic [9:0] offset_row;
  logic       offset_buffer;
  logic       offset_row_end;
  logic       counted_more;
  logic [7:0] counted_word;
  logic [9:0] counted_row;
  logic       counted_buffer;

  // Input register
  logic         in_valid;
  logic [1:0]   in_tag;
  logic [127:0] in_data;
  logic [7:0]   in_word;
  logic         in_buffer;
  logic         in_row_end;

  // Offset buffer writes and reads
  logic       offset_write;
  logic [1:0] offset_fill;
  logic [1:0] offset_full_next;

  assign offset_write = in_valid && (in_tag == TAG_OFFSET);
  assign offset_fill[0] = offset_write && in_row_end && !in_buffer;
  assign offset_fill[1] = offset_write && in_row_end && in_buffer;
  assign offset_full_next = (offset_full | offset_fill) & ~offset_release;

  // Step the position past an offset beat in the input register.
  // The beat is counted a cycle after its transfer, so prm_valid and prm_tag reach no counter.
  always_comb begin
    offset_more = counted_more;
    offset_word = counted_word;
    offset_row = counted_row;
    offset_buffer = counted_buffer;
    if (offset_write) begin
      if (in_row_end) begin
        offset_more = counted_row != out_height_m1;
        offset_word = '0;
        offset_row = counted_row + 10'd1;
        offset_buffer = !counted_buffer;
      end else begin
        offset_word = counted_word + 8'd1;
      end
    end
    offset_row_end = offset_word == row_words_m1;
  end

  // Decide ready for the next cycle
  logic ready;
  logic transfer;
  logic ready_next;

  assign transfer = prm_valid && ready;

  always_comb begin
    logic idle_next;
    logic offset_stay;
    logic offset_step;
    logic step_more;
    logic step_buffer;
    idle_next = start_count_next == 3'd0;
    step_more = !(offset_row_end && (offset_row == out_height_m1));
    step_buffer = offset_buffer ^ offset_row_end;
    offset_stay = idle_next && job_active && offset_more && !offset_full_next[offset_buffer];
    offset_step = idle_next && job_active && step_more && !offset_full_next[step_buffer];

    // A waiting beat keeps its tag, so ready follows that tag. After a
    // transfer, or with no beat, the next tag is unknown and both must fit.
    if (prm_valid && !ready) begin
      ready_next = (prm_tag == TAG_OFFSET) ? offset_stay : idle_next;
    end else if (transfer && (prm_tag == TAG_OFFSET)) begin
      ready_next = offset_step && idle_next;
    end else begin
      ready_next = offset_stay && idle_next;
    end
  end

  // Keep a copy of ready for the beat logic, so that the port register drives the port alone
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      prm_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      prm_ready <= ready_next;
      ready <= ready_next;
    end
  end

  // Offset word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_more <= 1'b0;
      counted_word <= '0;
      counted_row <= '0;
      counted_buffer <= 1'b0;
    end else if (job_start) begin
      counted_more <= 1'b1;
      counted_word <= '0;
      counted_row <= '0;
      counted_buffer <= 1'b0;
    end else begin
      counted_more <= offset_more;
      counted_word <= offset_word;
      counted_row <= offset_row;
      counted_buffer <= offset_buffer;
    end
  end

  // Capture the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // Load the beat fields every cycle, so that prm_valid drives no enable.
  // They are read only in the cycle that in_valid marks.
  always_ff @(posedge clk) begin
    in_tag <= prm_tag;
    in_data <= prm_data;
    in_word <= offset_word;
    in_buffer <= offset_buffer;
    in_row_end <= offset_row_end;
  end

  // Buffer states and the start-of-job counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_full <= '0;
      start_count <= '0;
    end else begin
      offset_full <= offset_full_next;
      start_count <= start_count_next;
    end
  end

  // Offset buffers
  logic [127:0] offset_ram_data [2];
  logic         read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_offset
    logic write_here;
    logic read_here;

    assign write_here = offset_write && (in_buffer == 1'(b));
    assign read_here = offset_read && (offset_read_buffer == 1'(b));

    dds_offset_ram buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (write_here || read_here),
      .write     (write_here),
      .addr      (write_here ? in_word : offset_read_addr),
      .write_data(in_data),
      .read_data (offset_ram_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (offset_read) begin
      read_buffer <= offset_read_buffer;
    end
  end

  assign offset_read_data = offset_ram_data[read_buffer];

  // Parameter write pointer and held low half
  logic [5:0]   write_ptr;
  logic [127:0] low_half;
  logic         param_write;

  assign param_write = in_valid && (in_tag == TAG_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      low_half <= '0;
    end else if (in_valid) begin
      case (in_tag)
        TAG_LOW:     low_half <= in_data;
        TAG_HIGH:    write_ptr <= write_ptr + 6'd1;
        TAG_ADDRESS: write_ptr <= in_data[5:0];
        default:     ;
      endcase
    end
  end

  // Parameter memory
  logic [255:0] param_data;

  dds_param_ram params (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (param_write || param_read),
    .write     (param_write),
    .addr      (param_write ? write_ptr : {cfg_group, param_read_word}),
    .write_data({in_data, low_half}),
    .read_data (param_data)
  );

  // Load one word of parameter registers a cycle after its read
  logic [3:0] load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
      params_loaded <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        load[n] <= param_read && (param_read_word == 2'(n));
      end
      if (job_start) begin
        params_loaded <= 1'b0;
      end else if (load[3]) begin
        params_loaded <= 1'b1;
      end
    end
  end

  logic [3:0] param_clk;

  for (genvar n = 0; n < 4; n++) begin : g_param_gate
    dds_icg gate (
      .clk    (clk),
      .en     (load[n]),
      .test_en(scan_en),
      .gclk   (param_clk[n])
    );
  end

  // Kernel taps 0 to 3
  logic [3:0][63:0] kernel_low;

  always_ff @(posedge param_clk[0]) begin
    kernel_low <= param_data;
  end

  // Kernel taps 4 to 7
  logic [3:0][63:0] kernel_high;

  always_ff @(posedge param_clk[1]) begin
    kernel_high <= param_data;
  end

  // Kernel tap 8, shifts and scales.
  // Each byte of a scale is held recoded for the requantizer's multipliers, because the recoding
  // would otherwise sit on every partial product path. Every byte has a copy for each half of the
  // sum, so that each copy feeds one partial product.
  logic [63:0] kernel_last;

  always_ff @(posedge param_clk[2]) begin
    kernel_last <= param_data[63:0];
    for (int c = 0; c < CHANNELS; c++) begin
      shift[c] <= param_data[64 + 8*c +: 6];
      for (int part = 0; part < 4; part++) begin
        scale[c][part] <= booth_recode({1'b0, param_data[128 + 16*c + 8*(part % 2) +: 8]});
      end
    end
  end

  assign kernel = {kernel_last, kernel_high, kernel_low};

  // Biases
  always_ff @(posedge param_clk[3]) begin
    bias <= param_data;
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  // Check the memory port schedule
  ingest_one_param_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !(param_write && param_read))
    else $error("parameter write during the job-start read");

  ingest_buffers_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset)
      !(offset_write && offset_read && (in_buffer == offset_read_buffer)))
    else $error("offset buffer written and read in one cycle");

  ingest_read_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset)
      !offset_read || offset_full[offset_read_buffer])
    else $error("offset read from a buffer that holds no row");

  ingest_write_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset)
      !offset_write || !offset_full[in_buffer])
    else $error("offset write into a buffer that holds a row");
`endif

endmodule
