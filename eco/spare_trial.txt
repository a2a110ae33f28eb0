# Trial of a change on the spares of the Release 1.8 base top, not released:
# STATUS bit 3 reads hold_weak (eco/spare_trial.patch). Each line is a gate:
# its name, function, inputs (nets of the base top, or other gates) and the
# register pin it drives.

# STATUS ADDRESS AND HOLD_WEAK
# _12036_ is the inverted decode of address 0x01, _06415_ hold_weak's QN.
status_hold   NOR2    _12036_ _06415_

# REPLY WHEN DONE
# _12011_ is status DONE, net5545 the respond strobe.
reply_done    AND2    _12011_ net5545
bit3_reply    AND2    reply_done status_hold
reply3_d      OR2     _12059_ bit3_reply           u_ring_port.reply_data[3]$_DFFE_PP_/D
