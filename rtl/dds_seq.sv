// Sample sequencer

module dds_seq
  import dds_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Job
  input  logic                                 job_start,
  input  logic                                 job_active,
  input  logic [5:0]                           cfg_width_m1,
  input  logic [9:0]                           cfg_height_m1,
  input  logic                                 cfg_stride2,
  input  logic                                 params_loaded,

  // Offset buffers
  input  logic [1:0]                           offset_full,
  output logic                                 offset_read,
  output logic                                 offset_read_buffer,
  output logic [7:0]                           offset_read_addr,
  input  logic [127:0]                         offset_read_data,
  output logic [1:0]                           offset_release,

  // Rolling buffer
  input  logic [10:0]                          rows_done,
  output logic [9:0]                           oldest_row,

  // Issue to the coordinate units
  input  logic                                 advance,
  output logic [SAMPLE_LANES-1:0]              issue_valid,
  output logic [SAMPLE_LANES-1:0]              issue_last,
  output logic [SAMPLE_LANES-1:0][SLOT_W-1:0]  issue_slot,
  output logic [SAMPLE_LANES-1:0][TAP_W-1:0]   issue_tap,
  output logic [SAMPLE_LANES-1:0][5:0]         issue_x,
  output logic [SAMPLE_LANES-1:0][9:0]         issue_y,
  output logic [SAMPLE_LANES-1:0][15:0]        issue_dy,
  output logic [SAMPLE_LANES-1:0][15:0]        issue_dx,

  // Grants and east port credits
  input  grant_t [SAMPLE_LANES-1:0]            gnt,
  input  logic                                 credit_return
);

  localparam int S = SAMPLE_LANES;
  localparam int G = GROUP_PIXELS;
  localparam int ENTRIES = TAPS * G;
  localparam int SIZE_W = $clog2(G);
  localparam int COUNT_W = $clog2(S + 1);
  localparam int FREE_W = $clog2(ACC_SLOTS + 1);
  localparam int PLACE_W = ENTRIES + 8;

  // Output size of the job
  logic [5:0] out_width_m1;
  logic [9:0] out_height_m1;

  assign out_width_m1 = cfg_stride2 ? {1'b0, cfg_width_m1[5:1]} : cfg_width_m1;
  assign out_height_m1 = cfg_stride2 ? {1'b0, cfg_height_m1[9:1]} : cfg_height_m1;

  // Next group to fetch
  logic       next_more;
  logic [9:0] next_row;
  logic [5:0] next_x;
  logic [9:0] next_entry;
  logic       next_row_end;
  logic [SIZE_W-1:0] next_size_m1;
  logic [7:0] next_word_end;
  logic [10:0] next_need;

  always_comb begin
    logic [5:0] rest;
    logic [11:0] span;
    logic [10:0] height;
    rest = out_width_m1 - next_x;
    next_row_end = rest < 6'(G);
    next_size_m1 = next_row_end ? rest[SIZE_W-1:0] : SIZE_W'(G - 1);
    next_word_end = 8'((next_entry + 10'(TAPS) * 10'(next_size_m1) + 10'(TAPS - 1)) >> 2);
    span = (cfg_stride2 ? {1'b0, next_row, 1'b0} : {2'b0, next_row}) + 12'd11;
    height = {1'b0, cfg_height_m1} + 11'd1;
    next_need = (span > {1'b0, height}) ? height : span[10:0];
  end

  // Prefetch register state
  logic                      fetch_busy;
  logic                      fetch_reading;
  logic                      fetch_done;
  logic [9:0]                fetch_row;
  logic [5:0]                fetch_x;
  logic [SIZE_W-1:0]         fetch_size_m1;
  logic                      fetch_row_end;
  logic [10:0]               fetch_need;
  logic [7:0]                fetch_addr;
  logic [7:0]                fetch_end;
  logic [PLACE_W-1:0]        fetch_place;
  logic                      fill_valid;
  logic                      fill_final;
  logic [PLACE_W-1:0]        fill_place;

  // Start a group when the register is free and its row is buffered
  logic fetch_start;

  assign fetch_start = !fetch_busy && next_more && job_active && offset_full[next_row[0]];

  // Read one offset word a cycle
  logic fetch_last_read;

  assign fetch_last_read = fetch_reading && (fetch_addr == fetch_end);
  assign offset_read = fetch_start || fetch_reading;
  assign offset_read_buffer = fetch_start ? next_row[0] : fetch_row[0];
  assign offset_read_addr = fetch_start ? next_entry[9:2] : fetch_addr;
  assign offset_release[0] = fetch_last_read && fetch_row_end && !fetch_row[0];
  assign offset_release[1] = fetch_last_read && fetch_row_end && fetch_row[0];

  // Prefetch and active group entries.
  // The two halves of the store swap roles when a group moves in, so the move copies no offsets.
  logic [31:0] group_entry [2][ENTRIES];
  logic        active;
  logic        fetch_complete;

  assign fetch_complete = fetch_busy && (fetch_done || (fill_valid && fill_final));

  // Fill the prefetch half from the arriving word.
  // Bit p of the fill place marks entry p - 3 as the home of the word's first entry, which is
  // decoded as the word is read.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int m = 0; m < 4; m++) begin
        if (fill_valid && fill_place[e - m + 3]) begin
          group_entry[!active][e] <= offset_read_data[32*m +: 32];
        end
      end
    end
  end

  // Active group state
  logic              group_busy;
  logic [9:0]        group_row;
  logic [5:0]        group_x;
  logic [SIZE_W-1:0] group_size_m1;
  logic [10:0]       group_need;
  logic [3:0]        group_tap;
  logic [SIZE_W-1:0] group_pixel;
  logic [SLOT_W-1:0] pixel_slot [G];

  // Slot and credit accounting
  logic [FREE_W-1:0]   free_slots;
  logic [SLOT_W-1:0]   alloc_slot;
  logic [CREDIT_W-1:0] credits;

  // Walk the next S + 1 positions of the group
  logic [3:0]        walk_tap [S+1];
  logic [SIZE_W-1:0] walk_pixel [S+1];

  always_comb begin
    walk_tap[0] = group_tap;
    walk_pixel[0] = group_pixel;
    for (int q = 0; q < S; q++) begin
      if (walk_pixel[q] == group_size_m1) begin
        walk_pixel[q+1] = '0;
        walk_tap[q+1] = walk_tap[q] + 4'd1;
      end else begin
        walk_pixel[q+1] = walk_pixel[q] + SIZE_W'(1);
        walk_tap[q+1] = walk_tap[q];
      end
    end
  end

  // Take positions in order while samples, slots and credits last
  logic                  can_issue;
  logic [S-1:0]          take;
  logic [S-1:0]          first;
  logic [COUNT_W-1:0]    first_rank [S];
  logic [COUNT_W-1:0]    first_count;
  logic                  group_end;
  logic [3:0]            tap_after;
  logic [SIZE_W-1:0]     pixel_after;

  always_comb begin
    logic [CREDIT_W-1:0] room;
    logic [COUNT_W-1:0] seen;
    logic chain;
    room = (credits < CREDIT_W'(free_slots)) ? credits : CREDIT_W'(free_slots);
    can_issue = group_busy && params_loaded && advance && (rows_done >= group_need);
    seen = '0;
    chain = can_issue;
    group_end = 1'b0;
    tap_after = group_tap;
    pixel_after = group_pixel;
    for (int q = 0; q < S; q++) begin
      first[q] = walk_tap[q] == 4'd0;
      first_rank[q] = seen;
      seen = seen + COUNT_W'(first[q]);
      chain = chain && (walk_tap[q] < 4'(TAPS)) && (CREDIT_W'(seen) <= room);
      take[q] = chain;
      if (chain) begin
        tap_after = walk_tap[q+1];
        pixel_after = walk_pixel[q+1];
        group_end = group_end || ((walk_tap[q] == 4'(TAPS - 1)) && (walk_pixel[q] == group_size_m1));
      end
    end
    first_count = '0;
    for (int q = 0; q < S; q++) begin
      first_count = first_count + COUNT_W'(take[q] & first[q]);
    end
  end

  // Move the prefetch register into the active group
  logic group_load;

  assign group_load = fetch_complete && (!group_busy || group_end);

  // Slot of each position. In a group shorter than S a pixel can take its
  // first and a later tap in one cycle, so the later tap takes the slot
  // from the earlier position.
  logic [SLOT_W-1:0] take_slot [S];

  always_comb begin
    for (int q = 0; q < S; q++) begin
      int sum;
      sum = int'(alloc_slot) + int'(first_rank[q]);
      if (sum >= ACC_SLOTS) begin
        sum = sum - ACC_SLOTS;
      end
      take_slot[q] = first[q] ? SLOT_W'(sum) : pixel_slot[walk_pixel[q]];
      for (int p = 0; p < q; p++) begin
        if (first[p] && (walk_pixel[p] == walk_pixel[q])) begin
          take_slot[q] = take_slot[p];
        end
      end
    end
  end

  // Count slots freed by the grant register
  logic [COUNT_W-1:0] freed;

  always_comb begin
    freed = '0;
    for (int k = 0; k < S; k++) begin
      freed = freed + COUNT_W'(gnt[k].valid & gnt[k].last);
    end
  end

  // Group walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_more <= 1'b0;
      next_row <= '0;
      next_x <= '0;
      next_entry <= '0;
    end else if (job_start) begin
      next_more <= 1'b1;
      next_row <= '0;
      next_x <= '0;
      next_entry <= '0;
    end else if (fetch_start) begin
      if (next_row_end) begin
        next_more <= next_row != out_height_m1;
        next_row <= next_row + 10'd1;
        next_x <= '0;
        next_entry <= '0;
      end else begin
        next_x <= next_x + 6'(G);
        next_entry <= next_entry + 10'(TAPS * G);
      end
    end
  end

  // Prefetch control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_reading <= 1'b0;
      fetch_done <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= offset_read;
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_reading <= 1'b1;
        fetch_done <= 1'b0;
      end else begin
        if (fetch_last_read) begin
          fetch_reading <= 1'b0;
        end
        if (fill_valid && fill_final) begin
          fetch_done <= 1'b1;
        end
        if (group_load) begin
          fetch_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_final <= fetch_last_read;
    if (fetch_start) begin
      fetch_row <= next_row;
      fetch_x <= next_x;
      fetch_size_m1 <= next_size_m1;
      fetch_row_end <= next_row_end;
      fetch_need <= next_need;
      fetch_addr <= next_entry[9:2] + 8'd1;
      fetch_end <= next_word_end;
      fetch_place <= PLACE_W'(1) << (7 - next_entry[1:0]);
      fill_place <= PLACE_W'(1) << (3 - next_entry[1:0]);
    end else if (fetch_reading) begin
      fetch_addr <= fetch_addr + 8'd1;
      fetch_place <= fetch_place << 4;
      fill_place <= fetch_place;
    end
  end

  // Active group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_busy <= 1'b0;
    end else if (job_start) begin
      group_busy <= 1'b0;
    end else if (group_load) begin
      group_busy <= 1'b1;
    end else if (group_end) begin
      group_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (group_load) begin
      active <= !active;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_row <= fetch_row;
      group_x <= fetch_x;
      group_size_m1 <= fetch_size_m1;
      group_need <= fetch_need;
      group_tap <= '0;
      group_pixel <= '0;
    end else begin
      group_tap <= tap_after;
      group_pixel <= pixel_after;
    end
    for (int q = 0; q < S; q++) begin
      if (take[q] && first[q]) begin
        pixel_slot[walk_pixel[q]] <= take_slot[q];
      end
    end
  end

  // Slots and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= FREE_W'(ACC_SLOTS);
      alloc_slot <= '0;
      credits <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      int sum;
      free_slots <= free_slots - FREE_W'(first_count) + FREE_W'(freed);
      credits <= credits - CREDIT_W'(first_count) + CREDIT_W'(credit_return);
      sum = int'(alloc_slot) + int'(first_count);
      if (sum >= ACC_SLOTS) begin
        sum = sum - ACC_SLOTS;
      end
      alloc_slot <= SLOT_W'(sum);
    end
  end

  // Oldest row still to be read
  logic [5:0] retire_x;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      retire_x <= '0;
      oldest_row <= '0;
    end else begin
      logic [5:0] x;
      logic [9:0] y;
      x = retire_x;
      y = oldest_row;
      for (int k = 0; k < S; k++) begin
        if (gnt[k].valid && gnt[k].last) begin
          if (x == out_width_m1) begin
            x = '0;
            y = y + 10'd1;
          end else begin
            x = x + 6'd1;
          end
        end
      end
      retire_x <= x;
      oldest_row <= y;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else if (advance) begin
      issue_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int q = 0; q < S; q++) begin
        logic [31:0] entry;
        entry = group_entry[active][TAPS * int'(walk_pixel[q]) + ((walk_tap[q] < 4'(TAPS)) ? int'(walk_tap[q]) : 0)];
        issue_last[q] <= walk_tap[q] == 4'(TAPS - 1);
        issue_slot[q] <= take_slot[q];
        issue_tap[q] <= walk_tap[q];
        issue_x[q] <= group_x + 6'(walk_pixel[q]);
        issue_y[q] <= group_row;
        issue_dy[q] <= entry[31:16];
        issue_dx[q] <= entry[15:0];
      end
    end
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  // Check the accounting
  seq_slots_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) free_slots <= FREE_W'(ACC_SLOTS))
    else $error("accumulator slot count out of range");

  seq_credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) credits <= CREDIT_W'(FIFO_DEPTH))
    else $error("FIFO credit count out of range");

  seq_fill_in_group: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !fill_valid || fetch_busy)
    else $error("offset word arrived with no group to fill");
`endif

endmodule
