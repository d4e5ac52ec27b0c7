# ==============================================================================
# rse_partition_1100.budgets.sdc: partition port budgets, 1.10 GHz grade
# ==============================================================================
# Sourced by rse_partition.shared.sdc in place of the 1.05 GHz grade's
# budgets. Units are ps from the mean clock arrival at the partition
# registers. The derivation is given in the Partition Port Budgets document.

# BEGIN port budgets: written by flow/rebudget.py from run 024 flat timing.
# Rerun the script to change them. Each entry: group, direction, ports,
# minimum and maximum delay in ps from the mean clock arrival.
set budget_groups {
    {fp_control  input  {fp_valid fp_first} 55 475}
    {fp_last     input  {fp_last} 210 745}
    {fp_data     input  {fp_value0[*] fp_value1[*] fp_mask[*] fp_chunk_id[*]} 60 555}
    {cfg_control input  {cfg_valid cfg_write cfg_clear} 55 525}
    {cfg_data    input  {cfg_addr[*] cfg_wdata[*]} 50 590}
    {reset       input  {rst_n} 85 315}
    {scan        input  {scan_in[*] scan_en test_mode} 30 435}
    {cfg         output {cfg_rdata[*] cfg_busy} 15 650}
    {match_valid output {match_valid} -60 670}
    {match_data  output {match_hit[*] match_id[*]} -75 405}
    {scan        output {scan_out[*]} -65 545}
    {other       input  {instance_index[*]} 10 340}
}
# END port budgets
