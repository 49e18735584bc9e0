# FLOORPLAN
set target_utilization 0.60
set macro_halo 20.0

# SHARED
set signal_layers Metal1-TopMetal1

# SCAN
set scan_chain_count 4

# Delay-line banks named the wrong way round
set macro_roles {
  DL0  *u_delay_line.u_dl1.*
  DL1  *u_delay_line.u_dl0.*
  ACR  *u_cross.u_acr.*
  ACI  *u_cross.u_aci.*
  REC0 *u_record.u_rec0.*
  REC1 *u_record.u_rec1.*
  REC2 *u_record.u_rec2.*
  REC3 *u_record.u_rec3.*
  WIN  *u_window.u_win.*
  TW   *u_fft.u_tw.*
}
