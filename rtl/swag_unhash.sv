module swag_unhash (
  input  logic [47:0] hash,
  output logic [47:0] key
);

  logic [47:0] round3;
  logic [47:0] round2;
  logic [47:0] round1;

  // inverse rounds in reverse order
  assign round3 = hash ^ (hash >> 20) ^ (hash >> 40);
  assign round2 = round3 ^ (round3 << 17) ^ (round3 << 34);
  assign round1 = round2 ^ (round2 >> 15) ^ (round2 >> 30) ^ (round2 >> 45);
  assign key = round1 ^ (round1 << 24);

endmodule
