module bank_tag_compare #(
  parameter int TAG_BITS = 12
) (
  input  logic [TAG_BITS-1:0] way0_tag,
  input  logic [TAG_BITS-1:0] way1_tag,
  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic [1:0]          forward_here,
  input  logic                forward_equal,
  input  logic [1:0]          way_valid,
  input  logic [1:0]          way_pending,
  input  logic [1:0]          way_pinned,
  input  logic                lru,
  output logic                hit,
  output logic                miss,
  output logic                found,
  output logic                way
);

  logic [1:0] macro_equal;
  logic [1:0] equal;
  logic [1:0] match;
  logic [1:0] free;
  logic       candidate;

  // compare, with the forwarded tag taking the place of a stale macro word
  assign macro_equal[0] = (way0_tag == lookup_tag);
  assign macro_equal[1] = (way1_tag == lookup_tag);
  assign equal[0] = forward_here[0] ? forward_equal : macro_equal[0];
  assign equal[1] = forward_here[1] ? forward_equal : macro_equal[1];
  assign match = equal & way_valid;

  assign hit = |(match & ~way_pending);
  assign miss = (match == 2'b00);

  // victim: an invalid way, else the lru way, else the other, never a pinned one
  assign free = ~way_pinned;

  always_comb begin
    found = 1'b1;
    candidate = 1'b0;
    if (free[0] && !way_valid[0]) begin
      candidate = 1'b0;
    end else if (free[1] && !way_valid[1]) begin
      candidate = 1'b1;
    end else if (free[lru]) begin
      candidate = lru;
    end else if (free[!lru]) begin
      candidate = !lru;
    end else begin
      found = 1'b0;
    end
  end

  assign way = miss ? candidate : match[1];

endmodule
