# ==============================================================================
# pdn.tcl : top power grid, rails to M9
# ==============================================================================

# ==============================================================================
# Global connections
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Top grid
# ==============================================================================

# The partitions own M1 to M6, so the top's M5 and M6 straps stop at their
# edges and M7 crosses them. M8 and M9 carry the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The straps above M6 are wide and M8 and M9 twice as dense, because the
# banks draw about 62 mW each on the workload and the first top grid (M7
# 0.288 um, M8 and M9 1.6 um at 10.8 um) read 8.0% of static drop in run
# r16. 2.0 um is the widest that M8 and M9 allow.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 0.4   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 0.4   -pitch 5.4  -offset 2.0

# pdngen places M6 to M7 cuts 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Partition grid
# ==============================================================================

# Each partition's M6 supply straps meet the top's M7 straps over it. With a
# halo of 1 um the M5 straps stopped 1.6 um short of the warp, so the last
# rail below it had no via over 150 um, and its cells read 4.6% of drop (run
# r22). At 0.5 um the straps reach that rail.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tcf_bank tcf_warp} \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
