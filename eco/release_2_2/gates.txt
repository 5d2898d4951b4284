# Release 2.2 gate list on the release 2.1 final netlist
#
# A read of 0x08 is an unknown-register take in release 2.1 (net _34345_, the
# AOI221 that feeds rebuffer2722). The fix takes such a read out of that term, so
# the reply word loads the CONFIG reply with a zero data field and no protocol
# event is counted, and sets data bits 9 and 1 for it, which gives 0x0202.
# Every tapped net was read from the 2.1 DEF and lies on M1 to M4.
#
# gate <name> <kind> <output net> <pin>=<net> ...
# move <instance> <pin> <net>       the pin leaves its net for the named one
#
# Tapped nets of 2.1: register field of port 0's head (address[23:16])
#   _17745_ bit 0, _17748_ bit 1, _17747_ bit 2, _12035_ bit 3, _17744_ bits 7:4 not zero
# and net2015 (opcode bit 53 low, a read), net4424 (reset low, buffered from rst_q),
# _34345_ (unknown-register take), _34336_ (the next state of reply word bit 9) and
# _34257_ (the select term of bit 1's next state).

# A read of register 0x08
gate rev_low      NOR2  rev_low_zero       A=_17745_ B=_17748_
gate rev_high     NOR2  rev_high_zero      A=_17747_ B=_17744_
gate rev_field    NAND2 rev_field_other    A=rev_low_zero B=rev_high_zero
gate rev_bit3     NAND2 rev_bit3_read_low  A=_12035_ B=net2015
gate rev_read     OR2   rev_read_low       A=rev_field_other B=rev_bit3_read_low

# Unknown-register take without the REVISION read
gate rev_unknown  AND2  rev_unknown_take   A=_34345_ B=rev_read_low
move rebuffer2722 A rev_unknown_take

# REVISION read taken out of reset
gate rev_armed    NAND2 rev_armed_low      A=_34345_ B=net4424
gate rev_take     NOR2  rev_take           A=rev_read_low B=rev_armed_low

# Reply word bits 9 and 1 set by it. Bit 1 is set ahead of rebuffer3415, whose
# output net runs on M6, and where the OAI22 that drives the flop has no drive
# for a detour to a spare.
gate rev_data9    OR2   rev_reply_data9    A=_34336_ B=rev_take
move u_config.reply_word_q\[9\]$_SDFFE_PP0P_ D rev_reply_data9
gate rev_take_inv INV   rev_take_low       A=rev_take
gate rev_data1    AND2  rev_reply_data1    A=_34257_ B=rev_take_low
move rebuffer3415 A rev_reply_data1
