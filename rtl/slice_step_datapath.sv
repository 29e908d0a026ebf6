module slice_step_datapath (
  input  logic [3:0]   window,
  input  logic [3:0]   age,
  input  logic [3:0]   idle,
  input  logic         hit_open,
  input  logic [57:0]  key_state,
  input  logic [55:0]  totals,
  input  logic [111:0] front,
  input  logic [63:0]  closing,
  input  logic [47:0]  oldest,
  output logic [31:0]  record_sum,
  output logic [15:0]  record_count,
  output logic [15:0]  record_maximum,
  output logic [55:0]  totals_next,
  output logic [57:0]  key_state_next,
  output logic         rebuild,
  output logic [3:0]   age_next,
  output logic [3:0]   idle_next,
  output logic         keep
);

  logic [37:0] tag;
  logic [2:0]  depth;
  logic [15:0] back_maximum;
  logic [35:0] totals_sum;
  logic [19:0] totals_count;
  logic [31:0] closing_sum;
  logic [15:0] closing_count;
  logic [15:0] closing_maximum;
  logic [31:0] oldest_sum;
  logic [15:0] oldest_count;
  logic [15:0] front_top;
  logic [15:0] older_maximum;
  logic [2:0]  depth_next;
  logic [15:0] back_next;
  logic [35:0] sum_next;
  logic [19:0] count_next;

  assign tag = key_state[37:0];
  assign depth = key_state[40:38];
  assign back_maximum = key_state[56:41];
  assign totals_sum = totals[35:0];
  assign totals_count = totals[55:36];
  assign closing_sum = closing[31:0];
  assign closing_count = closing[47:32];
  assign closing_maximum = closing[63:48];
  assign oldest_sum = oldest[31:0];
  assign oldest_count = oldest[47:32];

  // window record
  assign record_sum = totals_sum[31:0] + closing_sum;
  assign record_count = totals_count[15:0] + closing_count;

  always_comb begin
    case (depth)
      3'd1: front_top = front[15:0];
      3'd2: front_top = front[31:16];
      3'd3: front_top = front[47:32];
      3'd4: front_top = front[63:48];
      3'd5: front_top = front[79:64];
      3'd6: front_top = front[95:80];
      3'd7: front_top = front[111:96];
      default: front_top = 16'd0;
    endcase
  end

  assign older_maximum = front_top > back_maximum ? front_top : back_maximum;
  assign record_maximum = closing_maximum > older_maximum ? closing_maximum : older_maximum;

  // running totals: add the closing pane, drop the oldest
  assign sum_next = totals_sum + {4'd0, closing_sum} - {4'd0, oldest_sum};
  assign count_next = totals_count + {4'd0, closing_count} - {4'd0, oldest_count};
  assign totals_next = {count_next, sum_next};

  // two stacks: pop the front, push the closing pane on the back
  assign rebuild = depth <= 3'd1;
  assign depth_next = rebuild ? 3'(window - 4'd1) : depth - 3'd1;
  assign back_next = rebuild ? 16'd0 : (closing_maximum > back_maximum ? closing_maximum : back_maximum);
  assign key_state_next = {1'b0, back_next, depth_next, tag};

  // idle and age counts saturate at the window length
  assign idle_next = hit_open ? 4'd0 : (idle == window ? window : idle + 4'd1);
  assign age_next = age == window ? window : age + 4'd1;
  assign keep = idle_next != window;

endmodule
