module swag_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic [511:0] s_axis_ingest_tdata,
  input logic         s_axis_ingest_tvalid,
  input logic         s_axis_ingest_tready,
  input logic [255:0] m_axis_emit_tdata,
  input logic [31:0]  m_axis_emit_tkeep,
  input logic         m_axis_emit_tlast,
  input logic         m_axis_emit_tvalid,
  input logic         m_axis_emit_tready,
  input logic [127:0] m_axis_spill_tdata,
  input logic         m_axis_spill_tvalid,
  input logic         m_axis_spill_tready,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  import port_trace_pkg::*;

  string scope;
  longint cycle = 0;

  initial begin
    open_trace();
    scope = scope_of($sformatf("%m"));
  end

  always @(posedge clk) begin
    sample(cycle, {scope, ".rst_n"}, 1, $sampled(rst_n));
    sample(cycle, {scope, ".s_axis_ingest_tdata"}, 512, $sampled(s_axis_ingest_tdata));
    sample(cycle, {scope, ".s_axis_ingest_tvalid"}, 1, $sampled(s_axis_ingest_tvalid));
    sample(cycle, {scope, ".s_axis_ingest_tready"}, 1, $sampled(s_axis_ingest_tready));
    sample(cycle, {scope, ".m_axis_emit_tdata"}, 256, $sampled(m_axis_emit_tdata));
    sample(cycle, {scope, ".m_axis_emit_tkeep"}, 32, $sampled(m_axis_emit_tkeep));
    sample(cycle, {scope, ".m_axis_emit_tlast"}, 1, $sampled(m_axis_emit_tlast));
    sample(cycle, {scope, ".m_axis_emit_tvalid"}, 1, $sampled(m_axis_emit_tvalid));
    sample(cycle, {scope, ".m_axis_emit_tready"}, 1, $sampled(m_axis_emit_tready));
    sample(cycle, {scope, ".m_axis_spill_tdata"}, 128, $sampled(m_axis_spill_tdata));
    sample(cycle, {scope, ".m_axis_spill_tvalid"}, 1, $sampled(m_axis_spill_tvalid));
    sample(cycle, {scope, ".m_axis_spill_tready"}, 1, $sampled(m_axis_spill_tready));
    sample(cycle, {scope, ".scan_en"}, 1, $sampled(scan_en));
    sample(cycle, {scope, ".scan_in"}, 8, $sampled(scan_in));
    sample(cycle, {scope, ".scan_out"}, 8, $sampled(scan_out));
    cycle++;
  end

  final
    close_trace(scope, cycle);

endmodule
