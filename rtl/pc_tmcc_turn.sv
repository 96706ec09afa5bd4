// TMCC carrier turn

module pc_tmcc_turn (
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [1:0]         carrier,
  input  logic [1:0]         move,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               busy,
  output logic               done,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int STEPS = 6;

  // Step directions for a move of +1 sample, bit i for step i, 1 counterclockwise
  // The six CORDIC steps turn TMCC carrier k by -360 k / 512 degrees to within
  // 1 degree (k = -115, -85, 70, 133 for +80.9, +59.8, -49.2, -93.5 degrees).
  // The CORDIC gain is the same for every carrier and leaves the phase alone.
  localparam logic [3:0][STEPS-1:0] DIRECTION = '{
    6'b100000,
    6'b011100,
    6'b001011,
    6'b010111
  };

  logic [2:0]         step;
  logic               turning;
  logic [STEPS-1:0]   directions;
  logic signed [17:0] shifted_re;
  logic signed [17:0] shifted_im;

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign shifted_re = out_re >>> step;
  assign shifted_im = out_im >>> step;

  // Take the carrier, then turn it only for a move
  // A move of -1 sample (fe_slip 2'b11) reverses every step.
  always_ff @(posedge gclk) begin
    if (start) begin
      out_re     <= {{2{in_re[15]}}, in_re};
      out_im     <= {{2{in_im[15]}}, in_im};
      turning    <= move[0];
      directions <= move[1] ? ~DIRECTION[carrier] : DIRECTION[carrier];
    end else if (busy && turning) begin
      if (directions[step]) begin
        out_re <= out_re - shifted_im;
        out_im <= out_im + shifted_re;
      end else begin
        out_re <= out_re + shifted_im;
        out_im <= out_im - shifted_re;
      end
    end
  end

endmodule
