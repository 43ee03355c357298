# REFERENCE CLOCK AND BOARD RESET (BANK 0, 3.3 V)
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "ref_clk" SITE "B11";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "A10";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# PLL0 AND PLL1 OUTPUTS
FREQUENCY NET "mem_clk" 150 MHZ;
FREQUENCY NET "sram_rd_clk" 150 MHZ;
FREQUENCY NET "dec_clk" 93.75 MHZ;
FREQUENCY NET "tx_clk" 125 MHZ;
FREQUENCY NET "pix_clk" 78.125 MHZ;

# Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs keep the
# default drive and only their slew rate is chosen here.

# PHY A RECEIVE, rx_a_clk (BANK 3, 2.5 V)
FREQUENCY PORT "rgmii_a_rxc" 125 MHZ;
LOCATE COMP "rgmii_a_rxc" SITE "L19";
IOBUF PORT "rgmii_a_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_a_rx_ctl" SITE "M19";
IOBUF PORT "rgmii_a_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_a_rxd[0]" SITE "L16";
IOBUF PORT "rgmii_a_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_a_rxd[1]" SITE "L17";
IOBUF PORT "rgmii_a_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_a_rxd[2]" SITE "L18";
IOBUF PORT "rgmii_a_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_a_rxd[3]" SITE "M18";
IOBUF PORT "rgmii_a_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# PHY A TRANSMIT AND MANAGEMENT, tx_clk and dec_clk (BANK 3, 2.5 V)
LOCATE COMP "rgmii_a_txc" SITE "N16";
IOBUF PORT "rgmii_a_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_a_tx_ctl" SITE "M17";
IOBUF PORT "rgmii_a_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_a_txd[0]" SITE "N18";
IOBUF PORT "rgmii_a_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_a_txd[1]" SITE "P17";
IOBUF PORT "rgmii_a_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_a_txd[2]" SITE "N17";
IOBUF PORT "rgmii_a_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_a_txd[3]" SITE "P16";
IOBUF PORT "rgmii_a_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_a_mdc" SITE "R16";
IOBUF PORT "phy_a_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_a_mdio" SITE "R17";
IOBUF PORT "phy_a_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_a_reset_n" SITE "T16";
IOBUF PORT "phy_a_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_a_int_n" SITE "U16";
IOBUF PORT "phy_a_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# PHY B RECEIVE, rx_b_clk (BANK 3, 2.5 V)
FREQUENCY PORT "rgmii_b_rxc" 125 MHZ;
LOCATE COMP "rgmii_b_rxc" SITE "L20";
IOBUF PORT "rgmii_b_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_b_rx_ctl" SITE "M20";
IOBUF PORT "rgmii_b_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_b_rxd[0]" SITE "N19";
IOBUF PORT "rgmii_b_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_b_rxd[1]" SITE "N20";
IOBUF PORT "rgmii_b_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_b_rxd[2]" SITE "P19";
IOBUF PORT "rgmii_b_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_b_rxd[3]" SITE "P18";
IOBUF PORT "rgmii_b_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# PHY B TRANSMIT AND MANAGEMENT, tx_clk and dec_clk (BANK 3, 2.5 V)
LOCATE COMP "rgmii_b_txc" SITE "P20";
IOBUF PORT "rgmii_b_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_b_tx_ctl" SITE "R20";
IOBUF PORT "rgmii_b_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_b_txd[0]" SITE "T20";
IOBUF PORT "rgmii_b_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_b_txd[1]" SITE "U20";
IOBUF PORT "rgmii_b_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_b_txd[2]" SITE "T19";
IOBUF PORT "rgmii_b_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_b_txd[3]" SITE "R18";
IOBUF PORT "rgmii_b_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_b_mdc" SITE "U19";
IOBUF PORT "phy_b_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_b_mdio" SITE "T18";
IOBUF PORT "phy_b_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_b_reset_n" SITE "U18";
IOBUF PORT "phy_b_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_b_int_n" SITE "U17";
IOBUF PORT "phy_b_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# SRAM A, mem_clk and sram_rd_clk (BANKS 6 AND 7, 2.5 V)
LOCATE COMP "sram_a_dq[0]" SITE "A4";
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[1]" SITE "A5";
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[2]" SITE "B5";
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[3]" SITE "C5";
IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[4]" SITE "C4";
IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[5]" SITE "B4";
IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[6]" SITE "A3";
IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[7]" SITE "B3";
IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[8]" SITE "E4";
IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[9]" SITE "D5";
IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[10]" SITE "C3";
IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[11]" SITE "D3";
IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[12]" SITE "F4";
IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[13]" SITE "E3";
IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[14]" SITE "E5";
IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[15]" SITE "F5";
IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[16]" SITE "A2";
IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[17]" SITE "B1";
IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[18]" SITE "B2";
IOBUF PORT "sram_a_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[19]" SITE "C2";
IOBUF PORT "sram_a_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[20]" SITE "C1";
IOBUF PORT "sram_a_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[21]" SITE "D1";
IOBUF PORT "sram_a_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[22]" SITE "D2";
IOBUF PORT "sram_a_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[23]" SITE "E1";
IOBUF PORT "sram_a_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[24]" SITE "H4";
IOBUF PORT "sram_a_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[25]" SITE "G5";
IOBUF PORT "sram_a_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[26]" SITE "H5";
IOBUF PORT "sram_a_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[27]" SITE "G2";
IOBUF PORT "sram_a_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[28]" SITE "F1";
IOBUF PORT "sram_a_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[29]" SITE "H2";
IOBUF PORT "sram_a_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[30]" SITE "G1";
IOBUF PORT "sram_a_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[31]" SITE "J4";
IOBUF PORT "sram_a_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[32]" SITE "J5";
IOBUF PORT "sram_a_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[33]" SITE "J3";
IOBUF PORT "sram_a_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[34]" SITE "K3";
IOBUF PORT "sram_a_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_dq[35]" SITE "K2";
IOBUF PORT "sram_a_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_clk" SITE "H3";
IOBUF PORT "sram_a_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[0]" SITE "G3";
IOBUF PORT "sram_a_bw_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[1]" SITE "F3";
IOBUF PORT "sram_a_bw_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[2]" SITE "F2";
IOBUF PORT "sram_a_bw_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[3]" SITE "E2";
IOBUF PORT "sram_a_bw_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_ce_n" SITE "J1";
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_we_n" SITE "H1";
IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_adv_ld" SITE "K1";
IOBUF PORT "sram_a_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[0]" SITE "K4";
IOBUF PORT "sram_a_addr[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[1]" SITE "K5";
IOBUF PORT "sram_a_addr[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[2]" SITE "L4";
IOBUF PORT "sram_a_addr[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[3]" SITE "L5";
IOBUF PORT "sram_a_addr[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[4]" SITE "M5";
IOBUF PORT "sram_a_addr[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[5]" SITE "M4";
IOBUF PORT "sram_a_addr[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[6]" SITE "N5";
IOBUF PORT "sram_a_addr[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[7]" SITE "N4";
IOBUF PORT "sram_a_addr[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[8]" SITE "P5";
IOBUF PORT "sram_a_addr[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[9]" SITE "N3";
IOBUF PORT "sram_a_addr[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[10]" SITE "M3";
IOBUF PORT "sram_a_addr[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[11]" SITE "L3";
IOBUF PORT "sram_a_addr[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[12]" SITE "L2";
IOBUF PORT "sram_a_addr[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[13]" SITE "N2";
IOBUF PORT "sram_a_addr[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[14]" SITE "M1";
IOBUF PORT "sram_a_addr[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[15]" SITE "L1";
IOBUF PORT "sram_a_addr[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[16]" SITE "N1";
IOBUF PORT "sram_a_addr[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[17]" SITE "P1";
IOBUF PORT "sram_a_addr[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[18]" SITE "P2";
IOBUF PORT "sram_a_addr[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM B, mem_clk and sram_rd_clk (BANKS 1 AND 2, 2.5 V)
LOCATE COMP "sram_b_dq[0]" SITE "C18";
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[1]" SITE "D17";
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[2]" SITE "E16";
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[3]" SITE "F16";
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[4]" SITE "D18";
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[5]" SITE "E17";
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[6]" SITE "E18";
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[7]" SITE "F18";
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[8]" SITE "F17";
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[9]" SITE "G18";
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[10]" SITE "G16";
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[11]" SITE "H16";
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[12]" SITE "H18";
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[13]" SITE "H17";
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[14]" SITE "J17";
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[15]" SITE "J16";
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[16]" SITE "K16";
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[17]" SITE "K17";
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[18]" SITE "C20";
IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[19]" SITE "D19";
IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[20]" SITE "D20";
IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[21]" SITE "E19";
IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[22]" SITE "E20";
IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[23]" SITE "F19";
IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[24]" SITE "F20";
IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[25]" SITE "G20";
IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[26]" SITE "G19";
IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[27]" SITE "B20";
IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[28]" SITE "A19";
IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[29]" SITE "B19";
IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[30]" SITE "A18";
IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[31]" SITE "B18";
IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[32]" SITE "A17";
IOBUF PORT "sram_b_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[33]" SITE "C17";
IOBUF PORT "sram_b_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[34]" SITE "B17";
IOBUF PORT "sram_b_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_dq[35]" SITE "D16";
IOBUF PORT "sram_b_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_clk" SITE "H20";
IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_ce_n" SITE "J18";
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_we_n" SITE "K18";
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[0]" SITE "J19";
IOBUF PORT "sram_b_bw_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[1]" SITE "K19";
IOBUF PORT "sram_b_bw_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[2]" SITE "J20";
IOBUF PORT "sram_b_bw_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[3]" SITE "K20";
IOBUF PORT "sram_b_bw_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_adv_ld" SITE "B12";
IOBUF PORT "sram_b_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[0]" SITE "C16";
IOBUF PORT "sram_b_addr[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[1]" SITE "B16";
IOBUF PORT "sram_b_addr[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[2]" SITE "A16";
IOBUF PORT "sram_b_addr[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[3]" SITE "E15";
IOBUF PORT "sram_b_addr[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[4]" SITE "D15";
IOBUF PORT "sram_b_addr[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[5]" SITE "C15";
IOBUF PORT "sram_b_addr[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[6]" SITE "B15";
IOBUF PORT "sram_b_addr[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[7]" SITE "A15";
IOBUF PORT "sram_b_addr[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[8]" SITE "E14";
IOBUF PORT "sram_b_addr[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[9]" SITE "D14";
IOBUF PORT "sram_b_addr[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[10]" SITE "C14";
IOBUF PORT "sram_b_addr[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[11]" SITE "A14";
IOBUF PORT "sram_b_addr[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[12]" SITE "E13";
IOBUF PORT "sram_b_addr[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[13]" SITE "D13";
IOBUF PORT "sram_b_addr[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[14]" SITE "C13";
IOBUF PORT "sram_b_addr[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[15]" SITE "B13";
IOBUF PORT "sram_b_addr[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[16]" SITE "A13";
IOBUF PORT "sram_b_addr[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[17]" SITE "A12";
IOBUF PORT "sram_b_addr[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[18]" SITE "E12";
IOBUF PORT "sram_b_addr[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[19]" SITE "D12";
IOBUF PORT "sram_b_addr[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[20]" SITE "C12";
IOBUF PORT "sram_b_addr[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# VIDEO OUTPUT, pix_clk (BANK 0, 3.3 V)
LOCATE COMP "vid_clk" SITE "E6";
IOBUF PORT "vid_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[0]" SITE "D6";
IOBUF PORT "vid_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[1]" SITE "E7";
IOBUF PORT "vid_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[2]" SITE "D7";
IOBUF PORT "vid_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[3]" SITE "C6";
IOBUF PORT "vid_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[4]" SITE "C7";
IOBUF PORT "vid_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[5]" SITE "E8";
IOBUF PORT "vid_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[6]" SITE "D8";
IOBUF PORT "vid_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[7]" SITE "C8";
IOBUF PORT "vid_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[8]" SITE "B8";
IOBUF PORT "vid_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[9]" SITE "A7";
IOBUF PORT "vid_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[10]" SITE "A8";
IOBUF PORT "vid_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_data[11]" SITE "D9";
IOBUF PORT "vid_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_de" SITE "E9";
IOBUF PORT "vid_de" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_hsync" SITE "C9";
IOBUF PORT "vid_hsync" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "vid_vsync" SITE "D10";
IOBUF PORT "vid_vsync" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# REGISTER BUS AND INTERRUPT, sampled on dec_clk (BANK 0, 3.3 V)
LOCATE COMP "spi_sck" SITE "E10";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
# The pull-up keeps the bus idle while the board controller is unpowered.
LOCATE COMP "spi_cs_n" SITE "B9";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "C10";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_miso" SITE "A9";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "irq_n" SITE "B10";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# CONFIGURATION FLASH AND LEDS, dec_clk (BANK 8, 3.3 V)
# The flash stays on its configuration balls. The LEDs use D7 to D4, which
# only the parallel configuration modes drive.
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "R1";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "T1";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "U1";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "V1";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
