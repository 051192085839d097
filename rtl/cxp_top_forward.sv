// ---------------------------------------------------------------------------
// cxp_top_forward.sv  Forward bus merge and completion decode
// ---------------------------------------------------------------------------

module cxp_top_forward (
  input  logic [3:0]       slice_fwd_kind,
  input  logic [3:0][37:0] slice_fwd_addr,
  input  logic [3:0]       slice_fwd_inv,
  input  logic [3:0][23:0] slice_fwd_txn,
  input  logic [3:0][11:0] slice_fwd_src,
  input  logic [3:0]       slice_fwd_eb_valid,
  input  logic [3:0][5:0]  slice_fwd_eb_index,
  input  logic [3:0]       fwd_grant,

  output logic             fwd_kind,
  output logic [37:0]      fwd_addr,
  output logic             fwd_inv,
  output logic [23:0]      fwd_txn,
  output logic [11:0]      fwd_src,
  output logic             fwd_eb_valid,
  output logic [5:0]       fwd_eb_index,

  input  logic             cmp_valid,
  input  logic [1:0]       cmp_slice,
  output logic [3:0]       slice_cmp_valid
);

  // AND-OR merge by the tracker's one-hot grant
  always_comb begin
    fwd_kind     = 1'b0;
    fwd_addr     = '0;
    fwd_inv      = 1'b0;
    fwd_txn      = '0;
    fwd_src      = '0;
    fwd_eb_valid = 1'b0;
    fwd_eb_index = '0;
    for (int slice = 0; slice < 4; slice++) begin
      fwd_kind     = fwd_kind | (slice_fwd_kind[slice] & fwd_grant[slice]);
      fwd_addr     = fwd_addr | (slice_fwd_addr[slice] & {38{fwd_grant[slice]}});
      fwd_inv      = fwd_inv | (slice_fwd_inv[slice] & fwd_grant[slice]);
      fwd_txn      = fwd_txn | (slice_fwd_txn[slice] & {24{fwd_grant[slice]}});
      fwd_src      = fwd_src | (slice_fwd_src[slice] & {12{fwd_grant[slice]}});
      fwd_eb_valid = fwd_eb_valid | (slice_fwd_eb_valid[slice] & fwd_grant[slice]);
      fwd_eb_index = fwd_eb_index | (slice_fwd_eb_index[slice] & {6{fwd_grant[slice]}});
    end
  end

  // Completion decode
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_cmp_valid[slice] = cmp_valid & (cmp_slice == 2'(slice));
    end
  end

endmodule
