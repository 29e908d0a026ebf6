module swag_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        accept,
  input  logic [31:0] mark,
  input  logic [31:0] pane_start,
  input  logic [31:0] pane_length,
  output logic        busy,
  output logic        done,
  output logic [11:0] quotient,
  output logic [31:0] new_start,
  output logic [31:0] new_end,
  output logic        new_end_beyond
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DIVIDE = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] END = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  logic [2:0]  state;
  logic [4:0]  step;
  logic [31:0] dividend;
  logic [31:0] remainder;
  logic [32:0] shifted;
  logic [32:0] trial;
  logic [32:0] end_sum;

  // restoring division, one quotient bit per cycle
  assign shifted = {remainder, dividend[31]};
  assign trial = shifted - {1'b0, pane_length};
  assign end_sum = {1'b0, new_start} + {1'b0, pane_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step == 5'd31) begin
            state <= START;
          end
        end
        START: state <= END;
        END: state <= DONE;
        default: begin
          if (accept) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        dividend <= mark - pane_start;
        remainder <= 32'd0;
        step <= 5'd0;
      end
      DIVIDE: begin
        dividend <= {dividend[30:0], !trial[32]};
        remainder <= trial[32] ? shifted[31:0] : trial[31:0];
        step <= step + 5'd1;
      end
      START: new_start <= mark - remainder;
      END: begin
        new_end <= end_sum[31:0];
        new_end_beyond <= end_sum[32];
      end
      default: begin
      end
    endcase
  end

  // the quotient bits replace the dividend as it shifts out
  assign quotient = dividend[11:0];
  assign busy = state != IDLE && state != DONE;
  assign done = state == DONE;

endmodule
