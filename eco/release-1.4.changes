# register  SPARE_FLOP  RTL_REGISTER
# pin       INSTANCE  PIN  NET_BEFORE  NET_AFTER  (- for no net)

# WRITE_IGNORED FLOP
register spare_regs_dff0 u_regs.write_ignored
pin spare_regs_dff0   CLK spare_regs_low  clknet_leaf_3_cfg_clk
pin spare_regs_dff0   SE  spare_regs_low  net9686
pin spare_regs_dff0   D   spare_regs_low  eco_write_ignored_next
pin spare_regs_dff0   QN  -               eco_write_ignored_n
pin spare_regs_inv0   A   spare_regs_low  eco_write_ignored_n
pin spare_regs_inv0   Y   -               eco_write_ignored

# SETTINGS WRITE DROPPED
# _044912_ is transfer, net292 cfg_write after its input buffer, _044955_
# settings_write, _029410_ to _029409_ the decodes of addresses 2 to 5.
pin spare_regs_nand0  A   spare_regs_high _044912_
pin spare_regs_nand0  B   spare_regs_high net292
pin spare_regs_nand0  Y   -               eco_write_transfer_n
pin spare_regs_nor0   A   spare_regs_low  eco_write_transfer_n
pin spare_regs_nor0   B   spare_regs_low  _044955_
pin spare_regs_nor0   Y   -               eco_write_held
pin spare_regs_nor1   A   spare_regs_low  _029410_
pin spare_regs_nor1   B   spare_regs_low  _029411_
pin spare_regs_nor1   Y   -               eco_address_2_3_n
pin spare_link_nor0   A   spare_link_low  _029412_
pin spare_link_nor0   B   spare_link_low  _029409_
pin spare_link_nor0   Y   -               eco_address_4_5_n
pin spare_regs_nand1  A   spare_regs_high eco_address_2_3_n
pin spare_regs_nand1  B   spare_regs_high eco_address_4_5_n
pin spare_regs_nand1  Y   -               eco_settings_address

# NEXT STATE
# _027346_ is the register port's synchronized reset rst_n, _077716_ the
# complement of start_accept. B2 stays on the tie-high net.
pin spare_regs_aoi0   A1  spare_regs_high eco_write_held
pin spare_regs_aoi0   A2  spare_regs_high eco_settings_address
pin spare_regs_aoi0   B1  spare_regs_high eco_write_ignored
pin spare_regs_aoi0   Y   -               eco_write_ignored_keep_n
pin spare_link_nand0  A   spare_link_high _027346_
pin spare_link_nand0  B   spare_link_high _077716_
pin spare_link_nand0  Y   -               eco_write_ignored_clear
pin spare_link_nor1   A   spare_link_low  eco_write_ignored_clear
pin spare_link_nor1   B   spare_link_low  eco_write_ignored_keep_n
pin spare_link_nor1   Y   -               eco_write_ignored_next

# READ DATA BIT 9
# _044919_ is a read transfer of STATUS, _060206_ the next state of
# cfg_rdata[9] before the change. B2 stays on the tie-high net.
pin spare_regs_ao0    A1  spare_regs_high _044919_
pin spare_regs_ao0    A2  spare_regs_high eco_write_ignored
pin spare_regs_ao0    B1  spare_regs_high _060206_
pin spare_regs_ao0    Y   -               eco_cfg_rdata_9_next
pin u_regs.cfg_rdata[9]$_SDFF_PP0_ D _060206_ eco_cfg_rdata_9_next

# SCAN CHAINS
# The flop joins chain 11 after config_error, ahead of the lockup latch.
# Chain 11's last flop moves to the end of chain 8, which was one shorter.
pin spare_regs_dff0   SI  spare_regs_low  _016157_
pin u_regs.reset_delay[1]$_DFF_P_ SI _016157_ eco_write_ignored_n
pin scan_out_gate_11  A   _001003_        _010246_
pin u_core.u_store.select_copy_q[61]$_DFF_P_ SI _010246_ _000942_
pin scan_out_gate_8   A   _000942_        _001003_
