module swag_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic [511:0]     s_axis_ingest_tdata,
  input  logic             s_axis_ingest_tvalid,
  output logic             s_axis_ingest_tready,
  output logic             group_valid,
  output logic [3:0]       group_lane,
  output logic [3:0][1:0]  group_kind,
  output logic [3:0][47:0] group_field,
  output logic [3:0][15:0] group_value,
  output logic [3:0][31:0] group_time,
  output logic [3:0]       group_control,
  output logic [1:0]       group_control_kind,
  output logic [1:0]       group_control_operation,
  output logic [31:0]      group_control_argument,
  output logic [31:0]      group_control_time,
  input  logic             group_take
);


  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_WATERMARK = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  logic [3:0][99:0] pin_slot;
  logic             pin_valid;

  logic [3:0][1:0]  slot_kind;
  logic [3:0][1:0]  slot_operation;
  logic [3:0][47:0] slot_field;
  logic [3:0][15:0] slot_value;
  logic [3:0][31:0] slot_time;

  logic [3:0][1:0]  fifo_kind [2];
  logic [3:0][1:0]  fifo_operation [2];
  logic [3:0][47:0] fifo_field [2];
  logic [3:0][15:0] fifo_value [2];
  logic [3:0][31:0] fifo_time [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             from_pin;
  logic             push;
  logic             pop;

  logic [3:0][1:0]  head_kind;
  logic [3:0][1:0]  head_operation;
  logic [3:0][47:0] head_field;
  logic [3:0][15:0] head_value;
  logic [3:0][31:0] head_time;
  logic [3:0]       issued;
  logic [3:0]       left;
  logic [3:0]       control;
  logic [3:0]       occupied;
  logic [3:0]       in_group;
  logic [3:1]       control_before;
  logic             last_group;

  // pin registers, reserved bits dropped
  for (genvar lane = 0; lane < 4; lane++) begin : g_pin
    always_ff @(posedge clk) begin
      pin_slot[lane] <= {s_axis_ingest_tdata[128*lane+16 +: 96], s_axis_ingest_tdata[128*lane +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_ingest_tvalid && s_axis_ingest_tready;
    end
  end

  // slot decode and key hash
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [47:0] hash;

    swag_hash u_hash (
      .key (pin_slot[lane][51:4]),
      .hash(hash)
    );

    assign slot_kind[lane] = pin_slot[lane][1:0];
    assign slot_operation[lane] = pin_slot[lane][3:2];
    assign slot_field[lane] = slot_kind[lane] == KIND_EVENT ? hash : pin_slot[lane][51:4];
    assign slot_value[lane] = pin_slot[lane][67:52];
    assign slot_time[lane] = pin_slot[lane][99:68];
  end

  // skid buffer, passed by while it is empty
  assign from_pin = count == 2'd0;
  assign push = pin_valid && !(from_pin && pop);
  assign count_next = count + 2'(push) - 2'(pop && !from_pin);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_kind[write_pointer] <= slot_kind;
      fifo_operation[write_pointer] <= slot_operation;
      fifo_field[write_pointer] <= slot_field;
      fifo_value[write_pointer] <= slot_value;
      fifo_time[write_pointer] <= slot_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop && !from_pin) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // Ready is registered, so it is raised only while the buffer could still
  // take the beat in the pin register and the one that ready lets in. The
  // reset pin reaches this register alone, because the pin lies far from
  // the ingest edge. What the buffer takes before its own reset is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axis_ingest_tready <= 1'b0;
    end else begin
      s_axis_ingest_tready <= 2'(count_next) + 2'(s_axis_ingest_tready) <= 2'd1;
    end
  end

  // Groups end at a watermark or configuration slot, so an event never
  // shares a group with a pane change ahead of it and is classified against
  // registered pane state.
  assign head_kind = from_pin ? slot_kind : fifo_kind[read_pointer];
  assign head_operation = from_pin ? slot_operation : fifo_operation[read_pointer];
  assign head_field = from_pin ? slot_field : fifo_field[read_pointer];
  assign head_value = from_pin ? slot_value : fifo_value[read_pointer];
  assign head_time = from_pin ? slot_time : fifo_time[read_pointer];
  assign left = ~issued;

  for (genvar lane = 0; lane < 4; lane++) begin : g_split
    assign occupied[lane] = left[lane] && head_kind[lane] != 2'd0;
    assign control[lane] = left[lane] && (head_kind[lane] == KIND_WATERMARK || head_kind[lane] == KIND_CONFIG);
  end

  assign control_before[1] = control[0];
  assign control_before[2] = control[0] || control[1];
  assign control_before[3] = control[0] || control[1] || control[2];
  assign in_group = left & ~{control_before, 1'b0};
  assign last_group = (occupied & ~in_group) == 4'd0;

  assign group_valid = !from_pin || pin_valid;
  assign group_lane = occupied & in_group;
  assign group_kind = head_kind;
  assign group_field = head_field;
  assign group_value = head_value;
  assign group_time = head_time;
  assign group_control = in_group & control;

  always_comb begin
    group_control_kind = 2'd0;
    group_control_operation = 2'd0;
    group_control_argument = 32'd0;
    group_control_time = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (group_control[lane]) begin
        group_control_kind = head_kind[lane];
        group_control_operation = head_operation[lane];
        group_control_argument = head_field[lane][31:0];
        group_control_time = group_time[lane];
      end
    end
  end

  assign pop = group_take && last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 4'd0;
    end else if (group_take) begin
      issued <= pop ? 4'd0 : issued | in_group;
    end
  end

endmodule
