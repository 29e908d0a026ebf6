module slice_spill_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [72:0]  write_data,
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [127:0] spill_data,
  output logic         released
);

  logic [72:0] entries [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic        output_free;
  logic [72:0] output_record;

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= write_data;
    end
  end

  assign output_free = !spill_valid || spill_ready;
  assign released = output_free && count != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      spill_valid <= 1'b0;
      output_record <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (released) begin
        read_pointer <= read_pointer + 3'd1;
        output_record <= entries[read_pointer];
      end
      if (output_free) begin
        spill_valid <= count != 4'd0;
      end
      count <= count + {3'd0, write} - {3'd0, released};
    end
  end

  assign spill_data = {55'd0, output_record};

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(reset),
    .armed   (checks_armed)
  );

  always @(posedge clk) begin
    if (checks_armed && !reset && write && count == 4'd8 && !released) begin
      assert (1'b0);
    end
  end

endmodule
