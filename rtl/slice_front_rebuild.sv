module slice_front_rebuild (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [6:0]   start_slot,
  input  logic [111:0] maxima,
  output logic         write,
  output logic [6:0]   write_slot,
  output logic [111:0] suffix
);

  logic         e4_start;
  logic         e5_start;
  logic [6:0]   e4_slot;
  logic [6:0]   e5_slot;
  logic [15:0]  e4_maximum [7];
  logic [15:0]  e5_maximum [7];
  logic [15:0]  pair [7];
  logic [15:0]  quad [7];
  logic [15:0]  whole [7];

  function automatic logic [15:0] larger(input logic [15:0] left, input logic [15:0] right);
    larger = left > right ? left : right;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      e4_start <= 1'b0;
      e5_start <= 1'b0;
      write <= 1'b0;
    end else begin
      e4_start <= start;
      e5_start <= e4_start;
      write <= e5_start;
    end
  end

  // suffix maxima by prefix doubling, two levels in E4 and one in E5
  always_ff @(posedge clk) begin
    e4_slot <= start_slot;
    e5_slot <= e4_slot;
    write_slot <= e5_slot;
    for (int entry = 0; entry < 7; entry++) begin
      e4_maximum[entry] <= maxima[entry * 16 +: 16];
      e5_maximum[entry] <= quad[entry];
      suffix[entry * 16 +: 16] <= whole[entry];
    end
  end

  always_comb begin
    pair[0] = e4_maximum[0];
    for (int entry = 1; entry < 7; entry++) begin
      pair[entry] = larger(e4_maximum[entry], e4_maximum[entry - 1]);
    end
    quad[0] = pair[0];
    quad[1] = pair[1];
    for (int entry = 2; entry < 7; entry++) begin
      quad[entry] = larger(pair[entry], pair[entry - 2]);
    end
    for (int entry = 0; entry < 4; entry++) begin
      whole[entry] = e5_maximum[entry];
    end
    for (int entry = 4; entry < 7; entry++) begin
      whole[entry] = larger(e5_maximum[entry], e5_maximum[entry - 4]);
    end
  end

endmodule
