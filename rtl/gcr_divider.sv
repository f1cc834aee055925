// ============================================================================
// gcr_divider.sv : sequential starting-coefficient divider
// ============================================================================

module gcr_divider
  import gcr_pkg::*;
#(
  parameter int MAG_W = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [MAG_W-1:0] magnitude,
  input  logic [EST_W-1:0] main_peak,
  output logic             done,
  output logic [10:0]      quotient
);

  // The quotient is (magnitude * 4096 + M) div (2M), capped at 2047. The
  // numerator shifted right by 11 is exactly 2 * magnitude + M[23:11], and
  // its low eleven bits are M[10:0]. The high part is tested against 2M
  // once, then eleven restoring steps bring in the low bits, whose register
  // fills with the quotient as they leave. The magnitude is taken in one
  // cycle and M[23:11] added in the next, so no adder follows the operand
  // selection.
  localparam int HIGH_W = MAG_W + 2;
  localparam int DIV_W  = EST_W + 1;

  typedef enum logic [1:0] {
    DIV_IDLE,
    DIV_SUM,
    DIV_CHECK,
    DIV_STEP
  } div_state_t;

  div_state_t        state_q;
  logic [HIGH_W-1:0] work_q;
  logic [10:0]       low_q;
  logic [DIV_W-1:0]  divisor_q;
  logic [3:0]        step_q;

  logic [DIV_W-1:0]  trial;
  logic              fits;
  logic [DIV_W-2:0]  reduced;

  assign trial   = {work_q[DIV_W-2:0], low_q[10]};
  assign fits    = (trial >= divisor_q);
  assign reduced = fits ? (DIV_W - 1)'(trial - divisor_q) : trial[DIV_W-2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= DIV_IDLE;
      work_q    <= '0;
      low_q     <= '0;
      divisor_q <= '0;
      step_q    <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        DIV_IDLE: begin
          if (start) begin
            work_q    <= {1'b0, magnitude, 1'b0};
            low_q     <= main_peak[10:0];
            divisor_q <= {main_peak, 1'b0};
            state_q   <= DIV_SUM;
          end
        end
        DIV_SUM: begin
          work_q  <= work_q + HIGH_W'(divisor_q[DIV_W-1:12]);
          state_q <= DIV_CHECK;
        end
        DIV_CHECK: begin
          if (work_q >= HIGH_W'(divisor_q)) begin
            low_q   <= 11'd2047;
            done    <= 1'b1;
            state_q <= DIV_IDLE;
          end else begin
            step_q  <= 4'd10;
            state_q <= DIV_STEP;
          end
        end
        default: begin
          work_q <= HIGH_W'(reduced);
          low_q  <= {low_q[9:0], fits};
          if (step_q == 4'd0) begin
            done    <= 1'b1;
            state_q <= DIV_IDLE;
          end else begin
            step_q <= step_q - 4'd1;
          end
        end
      endcase
    end
  end

  assign quotient = low_q;

endmodule
