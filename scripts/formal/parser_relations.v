// Relations between the registers of the parser and its copy of the rotated beat at commit f27b482
// (old, o_) and in the copy that keeps the byte count, end flag and early header write enables with
// the one-hot data offset picks (new, n_), for the relational induction of scripts/parser_equiv.sh.
// The registers that both have are tied equal by that script; these are the rest. ASSUME = 1 makes
// them assumptions on the current state, ASSUME = 0 assertions (on the next state, or on the
// all-zero state).
module parser_relations #(parameter ASSUME = 0) (
  input wire         o_rot_valid,
  input wire [7:0]   o_rot_end,
  input wire         o_rot_last,
  input wire [31:0]  o_rot_mask,
  input wire [7:0]   o_rot_off,
  input wire [7:0]   o_have,
  input wire         o_ended,
  input wire         o_l3_done,
  input wire         o_l4_done,
  input wire         o_tcp_seen,
  input wire [7:0]   o_lk_doff_pos,
  input wire [7:0]   o_lk_need,
  input wire [7:0]   n_rot_have,
  input wire         n_rot_ended,
  input wire [31:12] n_rot_hdr0_we,
  input wire [7:0]   n_doff_lane,
  input wire [12:0]  n_doff_at
);
  integer lane;
  integer k;
  reg [19:0] we_ok;
  reg doff_ok;
  reg [4:0] ok;
  always @* begin
    // The copy's byte count and end flag count the beat in the old copy's register
    ok[0] = (n_rot_have == (o_rot_valid ? o_rot_end : o_have));
    ok[1] = (n_rot_ended == (o_ended | (o_rot_valid & o_rot_last)));
    // The early write enables are the old header write enables of bytes 12 to 31 without pr_busy
    for (lane = 12; lane < 32; lane = lane + 1)
      we_ok[lane - 12] = (n_rot_hdr0_we[lane] == (o_rot_valid & (o_rot_off[7:5] == 3'd0) & o_rot_mask[lane] & (lane[4:0] >= o_rot_off[4:0])));
    ok[2] = &we_ok;
    // The wait step follows the transport step, which follows the network step
    ok[3] = ~o_l4_done | (o_l3_done & o_tcp_seen);
    // After the network step, the data offset lies at lk_need - 1 = 46 + 4 * k, which the one-hot
    // picks name
    doff_ok = 1'b0;
    for (k = 0; k < 13; k = k + 1)
      if (o_lk_need == 8'd47 + 4 * k[7:0] && n_doff_at == (13'd1 << k))
        doff_ok = 1'b1;
    ok[4] = ~o_l3_done | (doff_ok & (n_doff_lane == (8'd1 << o_lk_need[4:2])) & (o_lk_doff_pos + 8'd1 == o_lk_need));
    if (ASSUME)
      assume (&ok);
    else
      assert (&ok);
  end
endmodule
