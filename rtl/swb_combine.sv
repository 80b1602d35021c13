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
  localparam int PAIR_DEPTH = 8;

  // pair of partitions 0 and 1
  logic               a_valid;
  logic [PS_BITS:0]   a_data;
  logic               a_line_end;
  logic               a_frame_end;
  logic               a_error;
  logic               a_credit;

  swb_combine_stage #(
    .WIDTH   (PS_BITS),
    .DEPTH   (DEPTH),
    .CREDITS (PAIR_DEPTH)
  ) u_stage_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ps_valid[1:0]),
    .in_data       (ps_data[2*PS_BITS-1:0]),
    .in_line_end   (ps_line_end[1:0]),
    .in_frame_end  (ps_frame_end[1:0]),
    .in_error      (2'b00),
    .in_credit     (ps_credit[1:0]),
    .out_valid     (a_valid),
    .out_data      (a_data),
    .out_line_end  (a_line_end),
    .out_frame_end (a_frame_end),
    .out_error     (a_error),
    .out_credit    (a_credit)
  );

  // pair of partitions 2 and 3
  logic               b_valid;
  logic [PS_BITS:0]   b_data;
  logic               b_line_end;
  logic               b_frame_end;
  logic               b_error;
  logic               b_credit;

  swb_combine_stage #(
    .WIDTH   (PS_BITS),
    .DEPTH   (DEPTH),
    .CREDITS (PAIR_DEPTH)
  ) u_stage_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ps_valid[3:2]),
    .in_data       (ps_data[4*PS_BITS-1:2*PS_BITS]),
    .in_line_end   (ps_line_end[3:2]),
    .in_frame_end  (ps_frame_end[3:2]),
    .in_error      (2'b00),
    .in_credit     (ps_credit[3:2]),
    .out_valid     (b_valid),
    .out_data      (b_data),
    .out_line_end  (b_line_end),
    .out_frame_end (b_frame_end),
    .out_error     (b_error),
    .out_credit    (b_credit)
  );

  // sum of the pairs
  logic               sum_valid;
  logic [PS_BITS+1:0] sum_data;
  logic               sum_line_end;
  logic               sum_frame_end;
  logic               sum_error;

  swb_combine_stage #(
    .WIDTH   (PS_BITS + 1),
    .DEPTH   (PAIR_DEPTH),
    .CREDITS (0)
  ) u_stage_c (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      ({b_valid, a_valid}),
    .in_data       ({b_data, a_data}),
    .in_line_end   ({b_line_end, a_line_end}),
    .in_frame_end  ({b_frame_end, a_frame_end}),
    .in_error      ({b_error, a_error}),
    .in_credit     ({b_credit, a_credit}),
    .out_valid     (sum_valid),
    .out_data      (sum_data),
    .out_line_end  (sum_line_end),
    .out_frame_end (sum_frame_end),
    .out_error     (sum_error),
    .out_credit    (1'b0)
  );

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_line_end <= 1'b0;
      pixel_frame_end <= 1'b0;
      marker_error <= 1'b0;
      half_free <= 1'b0;
    end else begin
      pixel_valid <= sum_valid;
      pixel_line_end <= sum_valid && sum_line_end;
      pixel_frame_end <= sum_valid && sum_frame_end;
      marker_error <= sum_valid && sum_error;
      half_free <= sum_valid && sum_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= sum_data;
  end

endmodule
