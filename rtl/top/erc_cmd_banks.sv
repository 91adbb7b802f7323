// Banks of the command at the buffer head and the credit check of its lookups.
module erc_cmd_banks
  import erc_pkg::*;
(
  input  logic             error,
  input  logic             split,
  input  logic [31:0]      region,
  input  logic [31:0]      volume,
  input  logic [BANKS-1:0] lookup_available,
  output logic [1:0]       bank_a,
  output logic [1:0]       bank_b,
  output logic             banks_ready        // every lookup of the command has a credit
);

  // Both banks come from the low region bits, so the second bank needs no 32-bit increment.
  assign bank_a = bank_of(volume, region);
  assign bank_b = bank_of(volume, {region[31:2], region[1:0] + 2'd1});

  assign banks_ready = error || (lookup_available[bank_a] && (!split || lookup_available[bank_b]));

endmodule
