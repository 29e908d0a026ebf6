module swag_crossbar #(
  parameter int NUM_SLICES = 8,
  parameter int QUEUE_DEPTH = 32,
  parameter int CREDITS = 8
) (
  input  logic                             clk,
  input  logic [NUM_SLICES-1:0]            strip_rst_n,
  input  logic [NUM_SLICES-1:0][3:0]       queue_write,
  input  logic [3:0][62:0]                 queue_data,
  output logic [NUM_SLICES-1:0]            queue_pop_ahead,
  output logic [NUM_SLICES-1:0]            queue_pop_return,
  output logic [NUM_SLICES-1:0]            cmd_valid,
  output logic [NUM_SLICES-1:0][62:0]      cmd_data,
  input  logic [NUM_SLICES-1:0]            cmd_credit
);

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_queue
    logic        head_valid;
    logic [62:0] head_data;
    logic        head_pop;
    logic        pop_next;

    swag_command_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (strip_rst_n[slice]),
      .write     (queue_write[slice]),
      .write_data(queue_data),
      .head_valid(head_valid),
      .head_data (head_data),
      .head_pop  (head_pop),
      .pop_next  (pop_next),
      .pop_ahead (queue_pop_ahead[slice]),
      .pop_return(queue_pop_return[slice])
    );

    swag_cmd_port #(
      .CREDITS(CREDITS)
    ) u_port (
      .clk       (clk),
      .rst_n     (strip_rst_n[slice]),
      .head_valid(head_valid),
      .head_data (head_data),
      .head_pop  (head_pop),
      .pop_next  (pop_next),
      .cmd_valid (cmd_valid[slice]),
      .cmd_data  (cmd_data[slice]),
      .cmd_credit(cmd_credit[slice])
    );
  end

endmodule
