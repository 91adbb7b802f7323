// Key, parity and overlap check of one way, with the hit clipped to the request.
module erc_bank_way_check
  import erc_pkg::*;
(
  input  entry_t      entry,
  input  logic [31:0] volume,
  input  logic [31:0] region,
  input  logic [7:0]  first,
  input  logic [7:0]  last,
  output logic        hit,           // lookup hit
  output logic        match,         // valid, same key and overlapping, for updates
  output logic        free,          // invalid or bad parity
  output logic        bad,           // valid with bad parity
  output logic [4:0]  start_offset,  // clipped start from first
  output logic [4:0]  stop_offset,   // clipped end from first
  output logic [27:0] slot           // slot of the clipped start
);

  logic        parity_good;
  logic        key_equal;
  logic        overlap;
  logic [8:0]  way_end;
  logic        starts_before;
  logic [4:0]  rise;
  logic [4:0]  tail;
  logic [4:0]  span;
  logic [27:0] moved_slot;

  // QUALIFICATION
  assign parity_good = (parity_of(entry) == entry.parity);
  assign key_equal   = (entry.volume == volume) && (entry.region == region);
  assign way_end     = {1'b0, entry.start} + {1'b0, entry.len_m1};
  assign overlap     = (entry.start <= last) && (way_end >= {1'b0, first});

  assign hit   = entry.valid & key_equal & parity_good & overlap;
  assign match = entry.valid & key_equal & overlap;
  assign free  = !entry.valid || !parity_good;
  assign bad   = entry.valid && !parity_good;

  // CLIP
  assign starts_before = (entry.start < first);
  assign rise = entry.start[4:0] - first[4:0];
  assign tail = way_end[4:0] - first[4:0];
  assign span = last[4:0] - first[4:0];

  assign start_offset = starts_before ? 5'd0 : rise;
  assign stop_offset  = (way_end < {1'b0, last}) ? tail : span;

  // SLOT ADJUST
  // Both slots are formed beside the compare, so the select is the last step.
  assign moved_slot = entry.slot + {20'd0, first} - {20'd0, entry.start};
  assign slot       = starts_before ? moved_slot : entry.slot;

endmodule
