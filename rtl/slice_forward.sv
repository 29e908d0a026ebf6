module slice_forward #(
  parameter int WIDTH = 64
) (
  input  logic [6:0]       read_slot,
  input  logic [2:0]       read_bank,
  input  logic [WIDTH-1:0] memory_data,
  input  logic             e4_write,
  input  logic [6:0]       e4_slot,
  input  logic [2:0]       e4_bank,
  input  logic [WIDTH-1:0] e4_data,
  input  logic             e5_write,
  input  logic [6:0]       e5_slot,
  input  logic [2:0]       e5_bank,
  input  logic [WIDTH-1:0] e5_data,
  input  logic             e6_write,
  input  logic [6:0]       e6_slot,
  input  logic [2:0]       e6_bank,
  input  logic [WIDTH-1:0] e6_data,
  output logic [WIDTH-1:0] data
);

  logic e4_match;
  logic e5_match;
  logic e6_match;

  assign e4_match = e4_write && e4_slot == read_slot && e4_bank == read_bank;
  assign e5_match = e5_write && e5_slot == read_slot && e5_bank == read_bank;
  assign e6_match = e6_write && e6_slot == read_slot && e6_bank == read_bank;

  // the youngest write in flight wins
  always_comb begin
    if (e4_match) begin
      data = e4_data;
    end else if (e5_match) begin
      data = e5_data;
    end else if (e6_match) begin
      data = e6_data;
    end else begin
      data = memory_data;
    end
  end

endmodule
