module slice_record_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [122:0] write_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         released
);

  logic [122:0]       entries [64];
  logic [5:0]         read_pointer;
  logic [5:0]         write_pointer;
  logic [6:0]         count;
  logic               output_free;
  logic [122:0]       output_record;

  // one clock gate per entry, enabled by its write
  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic         entry_clock;
    logic         entry_write;
    logic [122:0] entry;

    assign entry_write = write && write_pointer == 6'(index);

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign entries[index] = entry;
  end

  // output register, loaded when empty or taken
  assign output_free = !result_valid || result_ready;
  assign released = output_free && count != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 6'd0;
      write_pointer <= 6'd0;
      count <= 7'd0;
      result_valid <= 1'b0;
      output_record <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (released) begin
        read_pointer <= read_pointer + 6'd1;
        output_record <= entries[read_pointer];
      end
      if (output_free) begin
        result_valid <= count != 7'd0;
      end
      count <= count + {6'd0, write} - {6'd0, released};
    end
  end

  assign result_data = {output_record[122], 5'd0, output_record[121:0]};

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(reset),
    .armed   (checks_armed)
  );

  always @(posedge clk) begin
    if (checks_armed && !reset && write && count == 7'd64 && !released) begin
      assert (1'b0);
    end
  end

endmodule
