# Release 1.6 on the spares of the Release 1.5 top. Each line is a gate of
# the change: its name, function, inputs (nets of the Release 1.5 top, or
# other gates) and the register pin it drives, if any. scripts/spare_map.py
# picks the spare cells, checks the result against the synthesized netlist
# and writes the layout commands.

# REVISION ADDRESS 0x1E
rev_a32_n     NAND2   _12073_ _11747_
rev_a1a0_n    NAND2   _11755_ _06366_
rev_a3210     NOR2    rev_a32_n rev_a1a0_n
rev_hit_n     NAND2   _11764_ rev_a3210

# STATUS CODE 0x00 FOR REVISION
rev_done_n    OR2     _06415_ rev_hit_n
status0_d     AND2    _12206_ rev_done_n           u_ring_port.status[0]$_DFFE_PP_/D
status1_d     AND2    _12208_ rev_done_n           u_ring_port.status[1]$_DFFE_PP_/D

# REVISION READ DATA, BITS 1, 2 AND 8
reply_n       NAND2   _12039_ _12015_
rev_reply     NOR2    reply_n rev_hit_n
reply1_d      OR2     _12047_ rev_reply            u_ring_port.reply_data[1]$_DFFE_PP_/D
reply8_d      OR2     _12097_ rev_reply            u_ring_port.reply_data[8]$_DFFE_PP_/D
bit2_read     OAI21   _12028_ weak_seen_n rev_hit_n
bit2_read_n   INV     bit2_read
bit2_reply    NOR2    reply_n bit2_read_n
reply2_d      OR2     _12054_ bit2_reply           u_ring_port.reply_data[2]$_DFFE_PP_/D

# STATUS[2], WEAK SEED HELD
status_wr_n   NAND2   _11785_ _12027_
weak_clear    NOR2    status_wr_n _00301_
weak_keep     NOR2    weak_clear weak_seen_n
weak_hold_n   NOR2    _12235_ weak_keep
weak_seen_d   NOR2    weak_hold_n net2798
weak_seen     FLOP    weak_seen_d                  u_config_regs.weak_seen$_DFFE_PP_
