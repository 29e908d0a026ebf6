module swag_merge_stage #(
  parameter int       SLICE_WIDTH = 8,
  parameter bit [2:0] SLICE_ID = 3'd0,
  parameter int       UPSTREAM = 0,
  parameter bit       FRAMED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slice_valid,
  input  logic [SLICE_WIDTH-1:0] slice_data,
  output logic                   slice_ready,
  input  logic                   up_valid,
  input  logic                   up_stays,
  input  logic                   up_comes,
  input  logic [SLICE_WIDTH+2:0] up_data,
  output logic                   up_pop,
  output logic                   out_valid,
  output logic                   out_stays,
  output logic                   out_comes,
  output logic [SLICE_WIDTH+2:0] out_data,
  input  logic                   out_pop,
  input  logic                   advance
);

  logic [SLICE_WIDTH+2:0] entry [2];
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   capture;
  logic                   write;
  logic                   marker;
  logic                   done;
  logic                   done_next;
  logic [2:0]             owed;
  logic [2:0]             owed_next;
  logic                   up_valid_next;

  // The slice's item is written straight into the stage, so a raised ready
  // promises room at the next edge. After a slice item, ready stays low
  // while upstream items wait, until one has passed for each upstream
  // slice, so every slice of the chain gets an equal share.
  assign capture = slice_valid && slice_ready;
  assign up_pop = up_valid && !capture && count != 2'd2;
  assign write = capture || up_pop;
  assign count_next = count + 2'(write) - 2'(out_pop);

  // Whether this stage holds an item at the next edge, for the stage
  // downstream: out_stays if that stage pops one now, out_comes if it does
  // not. Downstream picks one with its own pop, so its slice ready sees the
  // upstream items of the next cycle, not this one's.
  assign out_stays = rst_n && (count == 2'd2 || write);
  assign out_comes = rst_n && (count != 2'd0 || write);
  assign up_valid_next = up_pop ? up_stays : up_comes;
  assign owed_next = capture ? 3'(UPSTREAM) : up_pop && owed != 3'd0 ? owed - 3'd1 : owed;

  // Once this slice's end marker is in the chain, its later items wait in
  // the slice until every marker of the close has reached the packer.
  assign marker = FRAMED && capture && slice_data[SLICE_WIDTH-1];
  assign done_next = FRAMED && !advance && (done || marker);

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= capture ? {SLICE_ID, slice_data} : up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      done <= 1'b0;
      owed <= 3'd0;
      slice_ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      done <= done_next;
      owed <= owed_next;
      slice_ready <= count_next != 2'd2 && !done_next && !(owed_next != 3'd0 && up_valid_next);
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry[1] : entry[0];

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  always @(posedge clk) begin
    if (checks_armed && rst_n && write && count == 2'd2 && !out_pop) begin
      assert (1'b0);
    end
  end

endmodule
