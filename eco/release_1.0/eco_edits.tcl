# Release 1.0's ECO edits, which make eco sourced as flow/eco_edits.tcl at
# f377a00, the flow of release 1.0 (3c69835). They name cells of that route
# only, and no target of the current flow or CI reads this file. eco_swap and
# eco_loads are the helpers of flow/eco_edits.tcl.

# threshold flavour swaps: footprints and pins stay, so every wire stays
proc eco_swaps {} {
  # Hold at the fast corner, the write data of u_est_hi: -2.5 ps on 5
  # endpoints, 26 paths under +5 ps. Every cell in the low-threshold flavour
  # on those 26 paths goes to the regular one, which is slower at the same
  # footprint: -2.5 ps becomes +1.1 ps. The write data's setup into the
  # memory keeps its margin (worst setup slack unchanged at +14.3 ps at SS).
  foreach {name master} {
    {u_chest/_14341_} INVx1_ASAP7_75t_L
    {u_chest/_14342_} INVx1_ASAP7_75t_L
    {u_chest/_14347_} INVx1_ASAP7_75t_L
    {u_chest/_14369_} INVx1_ASAP7_75t_L
    {u_chest/_14372_} INVx1_ASAP7_75t_L
    {u_chest/_14539_} INVx1_ASAP7_75t_L
    {u_chest/_14546_} INVx1_ASAP7_75t_L
    {u_chest/_14554_} INVx1_ASAP7_75t_L
    {u_chest/_14565_} INVx1_ASAP7_75t_L
    {u_chest/_14573_} INVx2_ASAP7_75t_L
    {u_chest/_15925_} INVx1_ASAP7_75t_L
    {u_est_hi/_369_} AND2x2_ASAP7_75t_L
    {u_est_hi/_370_} AO21x2_ASAP7_75t_L
    {u_est_hi/_384_} AND2x2_ASAP7_75t_L
    {u_est_hi/_385_} AO21x2_ASAP7_75t_L
    {u_est_hi/_386_} AND2x2_ASAP7_75t_L
    {u_est_hi/_387_} AO21x2_ASAP7_75t_L
    {u_est_hi/_394_} AND2x2_ASAP7_75t_L
    {u_est_hi/_395_} AO21x2_ASAP7_75t_L
    {u_est_hi/_396_} AND2x2_ASAP7_75t_L
    {u_est_hi/_397_} AO21x2_ASAP7_75t_L
    {u_est_hi/_404_} AND2x2_ASAP7_75t_L
    {u_est_hi/_405_} AO21x2_ASAP7_75t_L
    {u_est_hi/_406_} AND2x2_ASAP7_75t_L
    {u_est_hi/_407_} AO21x2_ASAP7_75t_L
    {u_est_hi/_408_} AND2x2_ASAP7_75t_L
    {u_est_hi/_409_} AO21x2_ASAP7_75t_L
    {u_est_hi/_416_} AND2x4_ASAP7_75t_L
    {u_est_hi/_417_} AO21x2_ASAP7_75t_L
    {u_est_hi/_420_} AND2x4_ASAP7_75t_L
    {u_est_hi/_421_} AO21x2_ASAP7_75t_L
    {u_est_hi/_422_} AND2x4_ASAP7_75t_L
    {u_est_hi/_423_} AO21x2_ASAP7_75t_L
    {u_est_hi/_424_} AND2x4_ASAP7_75t_L
    {u_est_hi/_425_} AO21x2_ASAP7_75t_L
    {u_est_hi/_426_} AND2x4_ASAP7_75t_L
    {u_est_hi/_427_} AO21x2_ASAP7_75t_L
    {u_est_hi/_428_} AND2x4_ASAP7_75t_L
    {u_est_hi/_429_} AO21x2_ASAP7_75t_L
    {u_est_hi/_430_} AND2x4_ASAP7_75t_L
    {u_est_hi/_431_} AO21x2_ASAP7_75t_L
    {u_est_hi/_433_} AND2x4_ASAP7_75t_L
    {u_est_hi/_434_} AO21x2_ASAP7_75t_L
    {u_est_hi/_435_} AND2x4_ASAP7_75t_L
    {u_est_hi/_436_} AO21x2_ASAP7_75t_L
    {u_est_hi/_438_} AND2x4_ASAP7_75t_L
    {u_est_hi/_439_} AO21x2_ASAP7_75t_L
    {u_est_hi/_444_} AND2x4_ASAP7_75t_L
    {u_est_hi/_445_} AO21x2_ASAP7_75t_L
    {u_est_hi/_448_} AND2x4_ASAP7_75t_L
    {u_est_hi/_449_} AO21x2_ASAP7_75t_L
    {u_est_hi/_461_} AO21x1_ASAP7_75t_L
    {u_est_hi/_463_} AO21x1_ASAP7_75t_L
    {u_est_hi/_469_} AO21x1_ASAP7_75t_L
    {u_est_hi/_471_} AO21x1_ASAP7_75t_L
  } {
    eco_swap $name $master
  }
  # The memory's clock leaf in the low-threshold flavour clocks u_est_hi
  # earlier: the same hold goes from +1.1 to +3.5 ps.
  eco_swap clkbuf_leaf_206_clk_regs BUFx12_ASAP7_75t_SL

  # Skew: the latest registers (up to 428.0 ps at SS) hang on five gated
  # branches: u_lane[2] complex, partial_im_sum and sum_c_re, u_chest
  # accumulator 3's slot 6 and pick. Their 25 buffers go to the low-threshold
  # flavour: the latest arrival at SS goes from 428.0 to about 419.5 ps.
  foreach branch {u_lane[2].u_lane/clk_complex u_lane[2].u_lane/clk_partial_im_sum u_lane[2].u_lane/clk_sum_c_re
                  u_chest/g_accumulate[3].g_slot[6].sum_clk u_chest/g_accumulate[3].pick_clk} {
    foreach level {0 2_0__f 2_1__f 2_2__f 2_3__f} {
      eco_swap clkbuf_${level}_$branch BUFx12_ASAP7_75t_SL
    }
  }
}

# The three new clock buffers below. In an earlier round their six nets were
# routed by the router's first iteration alone, with every other wire kept
# (flow/eco.tcl), which left 13 shorts and 22 other markers on them
# (eco_clk_split_read2 against three u_chest nets on M2 and M3,
# eco_clk_split_leaf265 against three nets, leaf 265 against a register's
# pin), among 2,562 markers in all (runs/closure_eco.rst), and the buffers
# were held back. This round routes them with the router run to its limit.
set ::eco_clock_buffers 1

# new cells, placed and routed by flow/eco.tcl
proc eco_insertions {} {
  # Port window and skew: the gated branches of u_lane[1] (lead, power, tags)
  # and u_lane[3] (rotate) hang on clkbuf_leaf_54_clk and clock their 166
  # registers earliest, 296.1 ps at SS, among them the two port registers
  # outside the sign-off's window (lead_power[17], rotate_im[14]). A buffer
  # between the leaf and the four clock gates delays them by about 28 ps.
  lassign [eco_loads clkbuf_leaf_54_clk/Y] net loads
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location {284 137} \
    -buffer_name eco_clk_delay_leaf54 -net_name eco_clk_delay_leaf54

  # Clock slew at TT, 78.1 ps at four registers of u_chest/g_read[2]: they lie
  # 95 um west of their leaf buffer, behind one long wire. A buffer halfway
  # drives them.
  lassign [eco_loads {clkbuf_2_2__f_u_chest/g_read[2].read_clk/Y} {u_chest/g_read[2].value[13]$_DFF_P_
      u_chest/g_read[2].value[31]$_DFF_P_ u_chest/g_read[2].value[36]$_DFF_P_ u_chest/g_read[2].value[37]$_DFF_P_}] net loads
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $loads -location {155 21} \
    -buffer_name eco_clk_split_read2 -net_name eco_clk_split_read2

  # Clock slew at TT, 70.6 ps at u_arbiter/report_state[3]: leaf 265 also
  # drives u_gram's two clock pins, and this register sits 30 um from it. A
  # buffer beside the leaf drives it alone (the leaf in the low-threshold
  # flavour instead left 66.6 ps). In the regular flavour this buffer made
  # report_state[3] the latest register, 433.4 ps at SS, and the skew 120.1 ps
  # against the block's 120 ps (make clock-report failed); in the
  # low-threshold flavour it reads 425.4 ps and the skew 112.1 ps, with setup,
  # hold and the clock slew at TT unchanged (runs/closure_eco2.rst).
  lassign [eco_loads clkbuf_leaf_265_clk_regs/Y {u_arbiter/report_state[3]$_DFF_P_}] net loads
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net $net -load_pins $loads -location {214 95} \
    -buffer_name eco_clk_split_leaf265 -net_name eco_clk_split_leaf265
}
