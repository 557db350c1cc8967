// Sample window and bank arbiter

module dds_window
  import dds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  grant_t [SAMPLE_LANES-1:0]   sample,
  output logic                        advance,
  output grant_t [SAMPLE_LANES-1:0]   gnt
);

  localparam int S = SAMPLE_LANES;
  localparam int N = WINDOW_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int BODY_W = $bits(grant_t) - 1;

  // Index of the pair (i, j), i < j, in the triangle registers
  function automatic int pair(int i, int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Strip columns and rows of a sample's corners, and its active corners
  typedef struct packed {
    logic [3:0] active;
    logic [5:0] col;
    logic [5:0] col_next;
    logic [4:0] row;
    logic [4:0] row_next;
  } footprint_t;

  function automatic footprint_t footprint(corner_t [3:0] corner);
    footprint_t f;
    for (int c = 0; c < 4; c++) begin
      f.active[c] = corner[c].active;
    end
    f.col = {corner[0].addr[3:0], corner[0].bank[1:0]};
    f.col_next = {corner[1].addr[3:0], corner[1].bank[1:0]};
    f.row = {corner[0].addr[6:4], corner[0].bank[3:2]};
    f.row_next = {corner[2].addr[6:4], corner[2].bank[3:2]};
    return f;
  endfunction

  // Two samples read one bank at different addresses. The corners of a and
  // b lie -1, 0 or +1 columns and rows apart, and each case is an equality
  // of stored fields, so the test needs no subtractor.
  function automatic logic collide(footprint_t a, footprint_t b);
    logic [2:0] col_bank;
    logic [2:0] col_word;
    logic [2:0] row_bank;
    logic [2:0] row_word;
    logic hit;

    // Decode the column and row distances
    col_bank[0] = a.col[1:0] == b.col_next[1:0];
    col_bank[1] = a.col[1:0] == b.col[1:0];
    col_bank[2] = a.col_next[1:0] == b.col[1:0];
    col_word[0] = a.col == b.col_next;
    col_word[1] = a.col == b.col;
    col_word[2] = a.col_next == b.col;
    row_bank[0] = a.row[1:0] == b.row_next[1:0];
    row_bank[1] = a.row[1:0] == b.row[1:0];
    row_bank[2] = a.row_next[1:0] == b.row[1:0];
    row_word[0] = a.row == b.row_next;
    row_word[1] = a.row == b.row;
    row_word[2] = a.row_next == b.row;

    // Check every pair of active corners
    hit = 1'b0;
    for (int ca = 0; ca < 4; ca++) begin
      for (int cb = 0; cb < 4; cb++) begin
        logic [1:0] ex;
        logic [1:0] ey;
        ex = 2'((ca % 2) - (cb % 2) + 1);
        ey = 2'((ca / 2) - (cb / 2) + 1);
        hit = hit | (a.active[ca] & b.active[cb] & col_bank[ex] & row_bank[ey]
                     & ~(col_word[ex] & row_word[ey]));
      end
    end
    return hit;
  endfunction

  // Window state
  grant_t           entry [N];
  logic [PAIRS-1:0] order;
  logic [PAIRS-1:0] clash;

  // Expand the triangles into full matrices
  logic [N-1:0] valid;
  logic [N-1:0] last;
  logic [N-1:0] older [N];
  logic [N-1:0] conflict [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      valid[i] = entry[i].valid;
      last[i] = entry[i].last;
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          older[i][j] = ~order[pair(i, j)];
          conflict[i][j] = clash[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = order[pair(j, i)];
          conflict[i][j] = clash[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
          conflict[i][j] = 1'b0;
        end
      end
    end
  end

  // Find last samples with an older last sample in the window
  logic [N-1:0] last_behind;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      last_behind[i] = |(valid & older[i] & last);
    end
  end

  // Grant oldest first, one lane after the other. The oldest entry is held
  // one-hot in a register of its own and is always granted, which takes
  // its search out of the loop.
  logic [N-1:0] head;
  logic [N-1:0] open [S+1];
  logic [N-1:0] taken [S+1];
  logic [N-1:0] eligible [S];
  logic [N-1:0] pick [S];

  always_comb begin
    open[0] = valid;
    taken[0] = '0;
    eligible[0] = head;
    pick[0] = head;
    taken[1] = head;
    for (int i = 0; i < N; i++) begin
      open[1][i] = valid[i] & ~head[i] & ~|(head & conflict[i]);
    end
    for (int k = 1; k < S; k++) begin
      for (int i = 0; i < N; i++) begin
        eligible[k][i] = open[k][i] & ~(last[i] & (|(valid & older[i] & ~taken[k]) | last_behind[i]));
      end
      for (int i = 0; i < N; i++) begin
        pick[k][i] = eligible[k][i] & ~|(eligible[k] & older[i]);
      end
      taken[k+1] = taken[k] | pick[k];
      for (int i = 0; i < N; i++) begin
        open[k+1][i] = open[k][i] & ~pick[k][i] & ~|(pick[k] & conflict[i]);
      end
    end
  end

  // Select the granted entries
  grant_t [S-1:0] grant_next;

  always_comb begin
    for (int k = 0; k < S; k++) begin
      grant_next[k] = '0;
      for (int i = 0; i < N; i++) begin
        grant_next[k] = grant_next[k] | (entry[i] & {$bits(grant_t){pick[k][i]}});
      end
    end
  end

  // Accept the new samples when the free entries hold them all
  logic [N-1:0] free;
  logic [$clog2(N+1)-1:0] free_count;
  logic [$clog2(S+1)-1:0] sample_count;

  always_comb begin
    free = ~valid;
    free_count = '0;
    for (int i = 0; i < N; i++) begin
      free_count = free_count + ($clog2(N+1))'(free[i]);
    end
    sample_count = '0;
    for (int k = 0; k < S; k++) begin
      sample_count = sample_count + ($clog2(S+1))'(sample[k].valid);
    end
    advance = ($clog2(N+1))'(sample_count) <= free_count;
  end

  // Place sample k in the k-th free entry, counted from entry 0. Entry
  // fields are loaded whether or not the window advances, because a free
  // entry is never read.
  logic [S-1:0] place [N];
  logic [N-1:0] fill;
  logic [N-1:0] write;

  always_comb begin
    int rank;
    rank = 0;
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < S; k++) begin
        place[i][k] = free[i] & (rank == k) & sample[k].valid;
      end
      fill[i] = |place[i];
      write[i] = fill[i] & advance;
      rank = rank + int'(free[i]);
    end
  end

  // Compare the new samples with the entries and with each other
  logic [N-1:0] clash_entry [S];
  logic [S-1:0] clash_sample [S];

  always_comb begin
    for (int k = 0; k < S; k++) begin
      for (int i = 0; i < N; i++) begin
        clash_entry[k][i] = collide(footprint(sample[k].corner), footprint(entry[i].corner));
      end
      for (int m = 0; m < S; m++) begin
        clash_sample[k][m] = (m != k) && collide(footprint(sample[k].corner), footprint(sample[m].corner));
      end
    end
  end

  // Update the age and collision triangles
  logic [PAIRS-1:0] order_next;
  logic [PAIRS-1:0] clash_next;

  always_comb begin
    order_next = order;
    clash_next = clash;
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        for (int k = 0; k < S; k++) begin
          if (place[i][k] && !fill[j]) begin
            order_next[pair(i, j)] = 1'b0;
            clash_next[pair(i, j)] = clash_entry[k][j];
          end
          if (place[j][k] && !fill[i]) begin
            order_next[pair(i, j)] = 1'b1;
            clash_next[pair(i, j)] = clash_entry[k][i];
          end
          for (int m = 0; m < S; m++) begin
            if (place[i][k] && place[j][m]) begin
              order_next[pair(i, j)] = k < m;
              clash_next[pair(i, j)] = clash_sample[k][m];
            end
          end
        end
      end
    end
  end

  // Find the oldest entry of the next cycle. New samples are younger than
  // every entry that stays, and sample 0 is the oldest of them.
  logic [N-1:0] stay;
  logic [N-1:0] head_next;

  always_comb begin
    stay = valid & ~taken[S];
    for (int i = 0; i < N; i++) begin
      if (|stay) begin
        head_next[i] = stay[i] & ~|(stay & older[i]);
      end else begin
        head_next[i] = place[i][0] & advance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  // Window registers, with a reset on the valid bits alone
  always_ff @(posedge clk) begin
    order <= order_next;
    clash <= clash_next;
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        entry[i].valid <= 1'b0;
      end else begin
        entry[i].valid <= (valid[i] & ~taken[S][i]) | write[i];
      end
      for (int k = 0; k < S; k++) begin
        if (place[i][k]) begin
          entry[i][BODY_W-1:0] <= sample[k][BODY_W-1:0];
        end
      end
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    for (int k = 0; k < S; k++) begin
      if (!rst_n) begin
        gnt[k].valid <= 1'b0;
      end else begin
        gnt[k].valid <= grant_next[k].valid;
      end
      gnt[k][BODY_W-1:0] <= grant_next[k][BODY_W-1:0];
    end
  end

  // Check the window and grant rules
  logic written_over;
  logic last_early;
  logic lanes_collide;
  int   lanes_last;

  always_comb begin
    written_over = |(write & valid);
    last_early = 1'b0;
    for (int i = 0; i < N; i++) begin
      last_early = last_early | (taken[S][i] & last[i] & |(valid & older[i] & ~taken[S]));
    end
    lanes_last = 0;
    for (int k = 0; k < S; k++) begin
      lanes_last = lanes_last + ((gnt[k].valid && gnt[k].last) ? 1 : 0);
    end
    lanes_collide = 1'b0;
    for (int a = 0; a < S; a++) begin
      for (int b = a + 1; b < S; b++) begin
        for (int ca = 0; ca < 4; ca++) begin
          for (int cb = 0; cb < 4; cb++) begin
            lanes_collide = lanes_collide | (gnt[a].valid & gnt[b].valid
              & gnt[a].corner[ca].active & gnt[b].corner[cb].active
              & (gnt[a].corner[ca].bank == gnt[b].corner[cb].bank)
              & (gnt[a].corner[ca].addr != gnt[b].corner[cb].addr));
          end
        end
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

  window_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !written_over)
    else $error("sample written over a live window entry");

  window_last_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !last_early)
    else $error("last sample granted ahead of an older entry");

  window_banks_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) !lanes_collide)
    else $error("granted lanes read one bank at two addresses");

  logic [N-1:0] oldest;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = valid[i] & ~|(valid & older[i]);
    end
  end

  window_one_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) lanes_last <= 1)
    else $error("two pixels completed in one cycle");

  window_head_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) head == oldest)
    else $error("head register differs from the oldest entry");
`endif

endmodule
