# Release 1.4.1, metal revision 1 of the top: bit 13 of the group status
# words and metal revision bit 0 (the specification, "Spare cells and
# revision", "Release 1.4.1"), on release 1.4's routed top. Every other cell
# and pin keeps its place and net.
#
#   move INSTANCE PIN NET   takes the pin off its net and puts it on NET

# Metal revision 1: bit 0's buffer moves from its tie-low cell to its
# tie-high cell (rtl/tg_revision.sv makes the same change).
move u_revision.g_metal[0].u_metal_bit.u_bit A u_revision.g_metal[0].u_metal_bit.u_high/L_HI

# Bit 13 of the snapshot is an AND-OR of each tile's status word bit 13 with
# a select of that tile. In release 1.4 the selects of bit 13 held the
# tile's counter words alone (addresses 0x00 to 0x1F); bits 16 to 27 have
# selects that hold the tile's counter words and its group word
# (0x20 + tile). Bit 13's gates move to those selects, so a group word
# carries its tile's bit 13 and no other address changes. The selects stand
# within 40 um of the gates.
#   _03460_: tile 0 (0x00 to 0x07, 0x20), in place of _03208_ (0x00 to 0x07)
#   _03476_: tile 1 (0x08 to 0x0F, 0x21), in place of net91059 (0x08 to 0x0F)
#   _03477_: tile 2 (0x10 to 0x17, 0x22), in place of net91062 (0x10 to 0x17)
#   _03470_: tile 3 (0x18 to 0x1F, 0x23), in place of net91055 (0x18 to 0x1F)
move _19607_ B1 _03460_
move _19608_ A2 _03476_
move _19608_ B1 _03477_
move _19609_ B  _03470_
