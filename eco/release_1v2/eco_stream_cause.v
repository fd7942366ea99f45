// STREAM_CAUSE and ID revision 0x02 of release 1.2, in spare cell kinds, for flow/eco_patch.py
// Each input names the net of release 1.1 that it taps: a register pin, or a function of register
// states that the ECO finds and checks on the base netlist. Each output names the pin it drives.
`default_nettype none

module eco_stream_cause (
  (* tap = "clock" *)
  input  clk,
  (* tap = "pin u_capture.stream_error D" *)
  input  mp,
  (* tap = "pin u_capture.beat_user QN" *)
  input  beat_user_n,
  (* tap = "pin u_capture.hunting QN" *)
  input  hunting_n,
  (* tap = "pin u_capture.beat_last QN" *)
  input  beat_last_n,
  (* tap = "function c=u_capture.beat_count[10:0] : c == 0x7FF" *)
  input  last_index,
  (* tap = "function c=u_capture.beat_count[10:0] : c != 0x7FF" *)
  input  last_index_n,
  (* tap = "function p=u_regs.pending w=u_regs.access_write run=u_reset_sync.u_core_sync.q : p & (1 - w) & run" *)
  input  read_go,
  (* tap = "function p=u_regs.pending w=u_regs.access_write : p & w" *)
  input  write_go,
  (* tap = "function a=u_regs.access_addr[11:0] : (a & 0xF0F) == 0x004" *)
  input  outer_54,
  (* tap = "function a=u_regs.access_addr[6:6] : a" *)
  input  addr6,
  (* tap = "function a=u_regs.access_addr[7:7] : a" *)
  input  addr7,
  (* tap = "function a=u_regs.access_addr[5:4] : a != 1" *)
  input  not_addr54,
  (* tap = "function a=u_regs.access_addr[11:0] : a != 0" *)
  input  not_id,
  (* tap = "function run=u_reset_sync.u_core_sync.q : 1 - run" *)
  input  rst,
  (* tap = "function s=port:scan_en : s" *)
  input  scan_en,
  (* tap = "pin u_regs.ack_rdata[0] D" *)
  input  ack_d0_old,
  (* tap = "pin u_regs.ack_rdata[1] D" *)
  input  ack_d1_old,
  (* tap = "pin u_regs.ack_rdata[2] D" *)
  input  ack_d2_old,
  (* tap = "chain" *)
  input  scan_in_0,
  (* tap = "chain" *)
  input  scan_in_1,
  (* tap = "chain" *)
  input  scan_in_2,
  (* drive = "pin u_regs.ack_rdata[0] D" *)
  output ack_d0,
  (* drive = "pin u_regs.ack_rdata[1] D" *)
  output ack_d1,
  (* drive = "pin u_regs.ack_rdata[2] D" *)
  output ack_d2,
  (* drive = "chain" *)
  output cause_0_n,
  (* drive = "chain" *)
  output cause_1_n,
  (* drive = "chain" *)
  output cause_2_n
);

  wire hunting, rule_0, rule_1, beat_last, rule_2;
  wire set_0_n, set_1_n, set_2_n;
  wire low_54, high_54_n, write_54_n, clear, keep, keep_n;
  wire read_54_n, read_54, read_cause_n;
  wire hold_0, hold_1, hold_2, hold_0_n, hold_1_n, hold_2_n;
  wire next_0, next_1, next_2, scan_en_n_0, scan_en_n_1, scan_en_n_2, d_0, d_1, d_2;
  wire read_bit_0, read_bit_1, read_bit_2;
  wire d2_n, read_go_n, read_id, d1_a, read_bit_1_n, read_id_n, cause_0;

  // rules of the misplaced beat, next to the capture
  INVx1_ASAP7_75t_R   u_hunting (.A(hunting_n), .Y(hunting));
  NOR2x1_ASAP7_75t_R  u_rule_0 (.A(beat_user_n), .B(hunting), .Y(rule_0));
  NOR2x1_ASAP7_75t_R  u_rule_1 (.A(beat_last_n), .B(last_index), .Y(rule_1));
  INVx1_ASAP7_75t_R   u_beat_last (.A(beat_last_n), .Y(beat_last));
  NOR2x1_ASAP7_75t_R  u_rule_2 (.A(beat_last), .B(last_index_n), .Y(rule_2));
  NAND2x1_ASAP7_75t_R u_set_0 (.A(mp), .B(rule_0), .Y(set_0_n));
  NAND2x1_ASAP7_75t_R u_set_1 (.A(mp), .B(rule_1), .Y(set_1_n));
  NAND2x1_ASAP7_75t_R u_set_2 (.A(mp), .B(rule_2), .Y(set_2_n));

  // address 0x054 with the write and read strobes
  NOR2x1_ASAP7_75t_R  u_low_54 (.A(not_addr54), .B(addr7), .Y(low_54));
  NAND2x1_ASAP7_75t_R u_high_54 (.A(outer_54), .B(addr6), .Y(high_54_n));
  NAND2x1_ASAP7_75t_R u_write_54 (.A(write_go), .B(low_54), .Y(write_54_n));
  NOR2x1_ASAP7_75t_R  u_clear (.A(high_54_n), .B(write_54_n), .Y(clear));
  NOR2x1_ASAP7_75t_R  u_keep (.A(rst), .B(clear), .Y(keep));
  INVx1_ASAP7_75t_R   u_keep_n (.A(keep), .Y(keep_n));
  NAND2x1_ASAP7_75t_R u_read_54_n (.A(read_go), .B(low_54), .Y(read_54_n));
  NOR2x1_ASAP7_75t_R  u_read_54 (.A(high_54_n), .B(read_54_n), .Y(read_54));
  INVx1_ASAP7_75t_R   u_read_cause_n (.A(read_54), .Y(read_cause_n));

  // STREAM_CAUSE registers: set, or hold unless cleared, behind a scan multiplexer
  (* register = "u_regs.stream_cause[0]" *)
  DFFHQNx1_ASAP7_75t_R u_cause_0 (.CLK(clk), .D(d_0), .QN(cause_0_n));
  NOR2x1_ASAP7_75t_R  u_hold_0 (.A(cause_0_n), .B(keep_n), .Y(hold_0));
  INVx1_ASAP7_75t_R   u_hold_0_n (.A(hold_0), .Y(hold_0_n));
  NAND2x1_ASAP7_75t_R u_next_0 (.A(set_0_n), .B(hold_0_n), .Y(next_0));
  INVx1_ASAP7_75t_R   u_scan_en_n_0 (.A(scan_en), .Y(scan_en_n_0));
  AO22x1_ASAP7_75t_R  u_scan_mux_0 (.A1(scan_en), .A2(scan_in_0), .B1(scan_en_n_0), .B2(next_0), .Y(d_0));

  (* register = "u_regs.stream_cause[1]" *)
  DFFHQNx1_ASAP7_75t_R u_cause_1 (.CLK(clk), .D(d_1), .QN(cause_1_n));
  NOR2x1_ASAP7_75t_R  u_hold_1 (.A(cause_1_n), .B(keep_n), .Y(hold_1));
  INVx1_ASAP7_75t_R   u_hold_1_n (.A(hold_1), .Y(hold_1_n));
  NAND2x1_ASAP7_75t_R u_next_1 (.A(set_1_n), .B(hold_1_n), .Y(next_1));
  INVx1_ASAP7_75t_R   u_scan_en_n_1 (.A(scan_en), .Y(scan_en_n_1));
  AO22x1_ASAP7_75t_R  u_scan_mux_1 (.A1(scan_en), .A2(scan_in_1), .B1(scan_en_n_1), .B2(next_1), .Y(d_1));

  (* register = "u_regs.stream_cause[2]" *)
  DFFHQNx1_ASAP7_75t_R u_cause_2 (.CLK(clk), .D(d_2), .QN(cause_2_n));
  NOR2x1_ASAP7_75t_R  u_hold_2 (.A(cause_2_n), .B(keep_n), .Y(hold_2));
  INVx1_ASAP7_75t_R   u_hold_2_n (.A(hold_2), .Y(hold_2_n));
  NAND2x1_ASAP7_75t_R u_next_2 (.A(set_2_n), .B(hold_2_n), .Y(next_2));
  INVx1_ASAP7_75t_R   u_scan_en_n_2 (.A(scan_en), .Y(scan_en_n_2));
  AO22x1_ASAP7_75t_R  u_scan_mux_2 (.A1(scan_en), .A2(scan_in_2), .B1(scan_en_n_2), .B2(next_2), .Y(d_2));

  // read data at 0x054, and ID's revision moved from 0x01 to 0x02
  NOR2x1_ASAP7_75t_R  u_read_bit_0 (.A(read_cause_n), .B(cause_0_n), .Y(read_bit_0));
  NOR2x1_ASAP7_75t_R  u_read_bit_1 (.A(read_cause_n), .B(cause_1_n), .Y(read_bit_1));
  NOR2x1_ASAP7_75t_R  u_read_bit_2 (.A(read_cause_n), .B(cause_2_n), .Y(read_bit_2));

  NOR2x1_ASAP7_75t_R  u_d2_n (.A(ack_d2_old), .B(read_bit_2), .Y(d2_n));
  INVx1_ASAP7_75t_R   u_d2 (.A(d2_n), .Y(ack_d2));

  INVx1_ASAP7_75t_R   u_read_go_n (.A(read_go), .Y(read_go_n));
  NOR2x1_ASAP7_75t_R  u_read_id (.A(read_go_n), .B(not_id), .Y(read_id));
  NOR2x1_ASAP7_75t_R  u_d1_a (.A(ack_d1_old), .B(read_id), .Y(d1_a));
  INVx1_ASAP7_75t_R   u_read_bit_1_n (.A(read_bit_1), .Y(read_bit_1_n));
  NAND2x1_ASAP7_75t_R u_d1 (.A(d1_a), .B(read_bit_1_n), .Y(ack_d1));

  INVx1_ASAP7_75t_R   u_read_id_n (.A(read_id), .Y(read_id_n));
  INVx1_ASAP7_75t_R   u_cause_0_inv (.A(cause_0_n), .Y(cause_0));
  AO22x1_ASAP7_75t_R  u_d0 (.A1(ack_d0_old), .A2(read_id_n), .B1(read_54), .B2(cause_0), .Y(ack_d0));

endmodule

`default_nettype wire
