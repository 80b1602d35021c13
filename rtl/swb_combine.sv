module swb_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ps_valid,
  input  logic [95:0] ps_data,
  input  logic [3:0]  ps_line_end,
  input  logic [3:0]  ps_frame_end,
  output logic [3:0]  ps_credit,

  output logic        pixel_valid,
  output logic [25:0] pixel_data,
  output logic        pixel_line_end,
  output logic        pixel_frame_end,

  output logic        marker_error,
  output logic        half_free
);

  localparam int DEPTH = swb_pkg::COMBINE_DEPTH;
  localparam int PS_BITS = swb_pkg::PS_BITS;

  // strip registers, one set above each partition
  logic [3:0]  strip_valid;
  logic [95:0] strip_data;
  logic [3:0]  strip_line_end;
  logic [3:0]  strip_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_valid <= 4'd0;
    end else begin
      strip_valid <= ps_valid;
    end
  end

  always_ff @(posedge clk) begin
    strip_data <= ps_data;
    strip_line_end <= ps_line_end;
    strip_frame_end <= ps_frame_end;
  end

  // one fifo per partition
  logic               pop;
  logic [3:0]         filled;
  logic [PS_BITS+1:0] head [4];

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    logic [PS_BITS+1:0] entry [DEPTH];
    logic [3:0]         write_pointer;
    logic [3:0]         read_pointer;
    logic [4:0]         count;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic               entry_clk;
      logic [PS_BITS+1:0] stored;

      swb_clock_gate u_gate (
        .clk         (clk),
        .enable      (strip_valid[k] && write_pointer == 4'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {strip_frame_end[k], strip_line_end[k], strip_data[k*PS_BITS +: PS_BITS]};
      end

      assign entry[e] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        count <= 5'd0;
      end else begin
        if (strip_valid[k]) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 4'd1;
        end
        if (strip_valid[k] && !pop) begin
          count <= count + 5'd1;
        end else if (pop && !strip_valid[k]) begin
          count <= count - 5'd1;
        end
      end
    end

    assign filled[k] = count != 5'd0;
    assign head[k] = entry[read_pointer];
  end

  assign pop = &filled;

  // credits back to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_credit <= 4'd0;
    end else begin
      ps_credit <= {4{pop}};
    end
  end

  // popped pixel
  logic               popped_valid;
  logic [PS_BITS+1:0] popped [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      popped[k] <= head[k];
    end
  end

  // pair sums and marker check
  // The four heads are added in pairs in a cycle of their own. Their sum in
  // one cycle missed setup by 0.9 to 1.2 ns on the routed top (runs top-r4,
  // top-r5).
  logic             mismatch;
  logic             pair_valid;
  logic [PS_BITS:0] pair [2];
  logic [1:0]       pair_marker;
  logic             pair_mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int k = 1; k < 4; k++) begin
      mismatch = mismatch || popped[k][PS_BITS+1:PS_BITS] != popped[0][PS_BITS+1:PS_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= popped_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair[p] <= (PS_BITS + 1)'(signed'(popped[2 * p][PS_BITS-1:0]))
               + (PS_BITS + 1)'(signed'(popped[2 * p + 1][PS_BITS-1:0]));
    end
    pair_marker <= popped[0][PS_BITS+1:PS_BITS];
    pair_mismatch <= mismatch;
  end

  // pixel sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_line_end <= 1'b0;
      pixel_frame_end <= 1'b0;
      marker_error <= 1'b0;
      half_free <= 1'b0;
    end else begin
      pixel_valid <= pair_valid;
      pixel_line_end <= pair_valid && pair_marker[0];
      pixel_frame_end <= pair_valid && pair_marker[1];
      marker_error <= pair_valid && pair_mismatch;
      half_free <= pair_valid && pair_marker[1];
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= 26'(signed'(pair[0])) + 26'(signed'(pair[1]));
  end

endmodule
