// Radix-2 single-path delay feedback stage of the forward FFT.
module forward_fft_stage
  import placer_dhr_pkg::*;
  import placer_dhr_twiddle_pkg::*;
#(
  parameter int SPAN = 64
) (
  input  logic               clock,
  input  logic               datapath_clock,
  input  logic               clear,
  input  logic               test_enable,
  input  logic               reset_active,
  input  logic               in_valid,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic               out_valid,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  localparam int SPAN_BITS = $clog2(SPAN);

  logic [SPAN_BITS:0]  count;
  logic                first_half;
  logic                stage_clock;
  logic [SPAN-1:0][16:0] delay_real;  // packed, so that its registers keep their names
  logic [SPAN-1:0][16:0] delay_imag;
  logic signed [16:0]  head_real;
  logic signed [16:0]  head_imag;
  logic signed [16:0]  sum_real;
  logic signed [16:0]  sum_imag;
  logic signed [16:0]  difference_real;
  logic signed [16:0]  difference_imag;

  // SAMPLE COUNT
  always_ff @(posedge clock) begin
    if (clear)
      count <= '0;
    else if (in_valid)
      count <= count + 1'b1;
  end

  assign first_half = !count[SPAN_BITS];

  // BUTTERFLY
  assign head_real = delay_real[SPAN-1];
  assign head_imag = delay_imag[SPAN-1];

  assign sum_real = head_real + {in_real[15], in_real};
  assign sum_imag = head_imag + {in_imag[15], in_imag};
  assign difference_real = head_real - {in_real[15], in_real};
  assign difference_imag = head_imag - {in_imag[15], in_imag};

  // DELAY LINE
  // The line holds the unrotated difference and the twiddle multiply sits on
  // the output path, because the free-running multiplier cannot follow the
  // gaps between valid samples inside the feedback loop.
  clock_gate u_stage_gate (
    .clock        (clock),
    .enable       (in_valid),
    .test_enable  (test_enable),
    .reset_active (reset_active),
    .gated_clock  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    delay_real[0] <= first_half ? {in_real[15], in_real} : difference_real;
    delay_imag[0] <= first_half ? {in_imag[15], in_imag} : difference_imag;
    for (int index = 1; index < SPAN; index++) begin
      delay_real[index] <= delay_real[index-1];
      delay_imag[index] <= delay_imag[index-1];
    end
  end

  if (SPAN >= 8) begin : g_rotate

    logic [6:0]          twiddle_index;
    logic signed [16:0]  operand_real;
    logic signed [16:0]  operand_imag;
    logic signed [15:0]  twiddle_real;
    logic signed [15:0]  twiddle_imag;
    logic signed [33:0]  product_real;
    logic signed [33:0]  product_imag;
    logic [MULTIPLIER_LATENCY:0] valid_pipe;

    // The sum leaves through the multiplier with W = (16384, 0), which is
    // exactly the shift by one that it needs.
    assign twiddle_index = first_half ? 7'(count[SPAN_BITS-1:0]) << (6 - SPAN_BITS) : 7'd0;

    // OPERANDS
    // The table gives -S[k] exactly as S[k + 64].
    always_ff @(posedge stage_clock) begin
      operand_real <= first_half ? head_real : sum_real;
      operand_imag <= first_half ? head_imag : sum_imag;
      twiddle_real <= twiddle_cos(twiddle_index);
      twiddle_imag <= twiddle_sin(twiddle_index ^ 7'd64);
    end

    complex_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_multiplier (
      .clock        (datapath_clock),
      .a_real       (operand_real),
      .a_imag       (operand_imag),
      .b_real       (twiddle_real),
      .b_imag       (twiddle_imag),
      .product_real (product_real),
      .product_imag (product_imag)
    );

    // SCALE AND SATURATE
    always_ff @(posedge datapath_clock) begin
      out_real <= saturate(product_real[33:15]);
      out_imag <= saturate(product_imag[33:15]);
    end

    always_ff @(posedge clock) begin
      if (clear) begin
        valid_pipe <= '0;
        out_valid <= 1'b0;
      end else begin
        valid_pipe <= {valid_pipe[MULTIPLIER_LATENCY-1:0], in_valid};
        out_valid <= valid_pipe[MULTIPLIER_LATENCY];
      end
    end

  end else if (SPAN == 4) begin : g_eighth

    logic [1:0]          position;
    logic signed [17:0]  plus;
    logic signed [17:0]  minus;
    logic signed [17:0]  operand_real;
    logic signed [17:0]  operand_imag;
    logic                operand_rotate;
    logic                operand_negate;
    logic signed [31:0]  complement_real;
    logic signed [31:0]  complement_imag;
    logic signed [31:0]  upper_real;
    logic signed [31:0]  upper_imag;
    logic signed [31:0]  lower_real;
    logic signed [31:0]  lower_imag;
    logic signed [31:0]  product_real;
    logic signed [31:0]  product_imag;
    logic signed [17:0]  negated_imag;
    logic signed [15:0]  halved_real;
    logic signed [15:0]  halved_imag;
    logic                product_rotate;
    logic [1:0]          valid_pipe;

    // Twiddles here are 1, -i and (+-11585, -11585), so the rotation is one
    // constant multiply of a sum or difference of the two parts.
    assign position = count[1:0];
    assign plus = head_real + head_imag;
    assign minus = head_imag - head_real;

    // OPERANDS
    // The imaginary part is negated one cycle later for -i and 135 degrees.
    always_ff @(posedge stage_clock) begin
      operand_rotate <= first_half && position[0];
      operand_negate <= first_half && position[1];
      if (!first_half) begin
        operand_real <= 18'(sum_real);
        operand_imag <= 18'(sum_imag);
      end else if (position == 2'd0) begin
        operand_real <= 18'(head_real);
        operand_imag <= 18'(head_imag);
      end else if (position == 2'd1) begin
        operand_real <= plus;
        operand_imag <= minus;
      end else if (position == 2'd2) begin
        operand_real <= 18'(head_imag);
        operand_imag <= 18'(head_real);
      end else begin
        operand_real <= minus;
        operand_imag <= plus;
      end
    end

    // CONSTANT PRODUCT
    // The multiply by 11585 is split as 11264 + 321 over two cycles. A negated
    // operand enters as its complement, and the added 11585 completes it.
    assign complement_real = 32'(operand_real);
    assign complement_imag = 32'(operand_imag) ^ {32{operand_negate}};
    assign negated_imag = -operand_imag;

    always_ff @(posedge datapath_clock) begin
      upper_real <= (complement_real <<< 13) + (complement_real <<< 11) + (complement_real <<< 10);
      upper_imag <= (complement_imag <<< 13) + (complement_imag <<< 11) + (complement_imag <<< 10);
      lower_real <= (complement_real <<< 8) + (complement_real <<< 6) + complement_real;
      lower_imag <= (complement_imag <<< 8) + (complement_imag <<< 6) + complement_imag + (operand_negate ? 32'sd11585 : 32'sd0);
      halved_real <= operand_real[16:1];
      halved_imag <= operand_negate ? negated_imag[16:1] : operand_imag[16:1];
      product_rotate <= operand_rotate;
    end

    assign product_real = upper_real + lower_real;
    assign product_imag = upper_imag + lower_imag;

    // SCALE AND SATURATE
    always_ff @(posedge datapath_clock) begin
      out_real <= product_rotate ? saturate({{2{product_real[31]}}, product_real[31:15]}) : halved_real;
      out_imag <= product_rotate ? saturate({{2{product_imag[31]}}, product_imag[31:15]}) : halved_imag;
    end

    always_ff @(posedge clock) begin
      if (clear) begin
        valid_pipe <= '0;
        out_valid <= 1'b0;
      end else begin
        valid_pipe <= {valid_pipe[0], in_valid};
        out_valid <= valid_pipe[1];
      end
    end

  end else begin : g_trivial

    logic signed [16:0] result_real;
    logic signed [16:0] result_imag;

    // Twiddles here are 1 and -i, so no product is formed and the shifted
    // result always fits 16 bits.
    always_comb begin
      if (!first_half) begin
        result_real = sum_real;
        result_imag = sum_imag;
      end else if (SPAN == 2 && count[0]) begin
        result_real = head_imag;
        result_imag = -head_real;
      end else begin
        result_real = head_real;
        result_imag = head_imag;
      end
    end

    always_ff @(posedge stage_clock) begin
      out_real <= result_real[16:1];
      out_imag <= result_imag[16:1];
    end

    always_ff @(posedge clock) begin
      if (clear)
        out_valid <= 1'b0;
      else
        out_valid <= in_valid;
    end

  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] != {4{value[18]}})
      saturate = value[18] ? 16'sh8000 : 16'sh7FFF;
    else
      saturate = value[15:0];
  endfunction

endmodule
