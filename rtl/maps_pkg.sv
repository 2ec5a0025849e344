// ---------------------------------------------------------------------------
// maps_pkg.sv : bonding-chain record type
// ---------------------------------------------------------------------------
package maps_pkg;

  // One flow on its way through the channel slices. The record travels with
  // a separate valid bit, so none of these fields is reset.
  typedef struct packed {
    logic [8:0]  flow;
    logic [13:0] sid;
    logic [15:0] request;
    logic [15:0] remaining;
    logic [15:0] mask;
    logic [15:0] level;
    logic [15:0] pending;
  } chain_record_t;

endpackage
