module swag_hash (
  input  logic [47:0] key,
  output logic [47:0] hash
);

  logic [47:0] round1;
  logic [47:0] round2;
  logic [47:0] round3;

  assign round1 = key ^ (key << 24);
  assign round2 = round1 ^ (round1 >> 15);
  assign round3 = round2 ^ (round2 << 17);
  assign hash = round3 ^ (round3 >> 20);

endmodule
