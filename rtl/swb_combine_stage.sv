module swb_combine_stage #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 16,
  parameter int CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  input  logic [1:0]            in_line_end,
  input  logic [1:0]            in_frame_end,
  input  logic [1:0]            in_error,
  output logic [1:0]            in_credit,

  output logic                  out_valid,
  output logic [WIDTH:0]        out_data,
  output logic                  out_line_end,
  output logic                  out_frame_end,
  output logic                  out_error,
  // not read at the last stage
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  out_credit
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int ENTRY_BITS = WIDTH + 3;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  pop;
  logic                  send;
  logic [1:0]            filled;
  logic [ENTRY_BITS-1:0] head [2];

  // input register and fifo of each stream
  for (genvar k = 0; k < 2; k++) begin : g_stream
    logic                    input_valid;
    logic [ENTRY_BITS-1:0]   input_entry;
    logic [ENTRY_BITS-1:0]   entry [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= in_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      input_entry <= {in_error[k], in_frame_end[k], in_line_end[k], in_data[k]};
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      swb_clock_gate u_gate (
        .clk         (clk),
        .enable      (input_valid && write_pointer == POINTER_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= input_entry;
      end

      assign entry[e] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (input_valid) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (input_valid && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !input_valid) begin
          count <= count - 1'b1;
        end
      end
    end

    assign filled[k] = count != '0;
    assign head[k] = entry[read_pointer];
  end

  // credits toward the next stage
  // CREDITS of 0 leaves the counter out, for the last stage, whose output
  // registers never hold a pixel back.
  if (CREDITS > 0) begin : g_credit
    localparam int CREDIT_BITS = $clog2(CREDITS + 1);

    logic                   credit_return;
    logic [CREDIT_BITS-1:0] credit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        credit <= CREDIT_BITS'(CREDITS);
      end else begin
        credit_return <= out_credit;
        credit <= credit + CREDIT_BITS'(credit_return) - CREDIT_BITS'(pop);
      end
    end

    assign send = credit != '0;
  end else begin : g_free
    assign send = 1'b1;
  end

  assign pop = &filled && send;

  // credits back to the senders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_credit <= 2'b00;
    end else begin
      in_credit <= {2{pop}};
    end
  end

  // head registers
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] popped [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    popped[0] <= head[0];
    popped[1] <= head[1];
  end

  // sum and marker check
  logic [1:0] marker [2];
  logic [1:0] carried;
  logic       mismatch;

  assign marker[0] = popped[0][WIDTH+1:WIDTH];
  assign marker[1] = popped[1][WIDTH+1:WIDTH];
  assign carried = {popped[1][WIDTH+2], popped[0][WIDTH+2]};
  assign mismatch = marker[0] != marker[1] || carried != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= (WIDTH + 1)'(signed'(popped[0][WIDTH-1:0])) + (WIDTH + 1)'(signed'(popped[1][WIDTH-1:0]));
    out_line_end <= marker[0][0];
    out_frame_end <= marker[0][1];
    out_error <= mismatch;
  end

endmodule
