# vdec coverage exclusions, each with its reason

[[coverage.exclude]]
module = "vdec_bpd"
text = ["if ((bp_data[59:58] == 2'd3) || (bp_data[57:55] == 3'd7)) begin"]
reason = "the intake refuses a bitplane packet with PLANE 3 or IMODE 7 at its boundary (plane_bad in vdec_cmd), so such a packet never reaches the decoder"

[[coverage.exclude]]
module = "vdec_mc"
text = ["default: inverted = 2'd0;"]
reason = "inverted() is only called with a nonzero mode, under r_ctl.vmode != 0 in the vertical decode and h_ctl.hmode != 0 in the horizontal one"

[[coverage.exclude]]
module = "vdec_ovl"
text = ["end else if (vert_tag.group_end) begin"]
reason = "every group holds an even number of sample pairs (14, 16 or 18 luma columns and rows, 6, 8 or 10 chroma), so pack_total is 4, 6 or 8 when the last row of a group is accepted and the first arm is always taken"
