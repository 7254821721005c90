# Spare cell clusters

# Cells of one cluster, each name with its master
set ::spare_cells {
    nand2_0 sky130_fd_sc_hd__nand2_1
    nand2_1 sky130_fd_sc_hd__nand2_1
    nor2_0 sky130_fd_sc_hd__nor2_1
    nor2_1 sky130_fd_sc_hd__nor2_1
    inv_0 sky130_fd_sc_hd__inv_1
    inv_1 sky130_fd_sc_hd__inv_1
    mux2 sky130_fd_sc_hd__mux2_1
    a21oi sky130_fd_sc_hd__a21oi_1
    buf sky130_fd_sc_hd__buf_1
    sdfrtp sky130_fd_sc_hd__sdfrtp_1
    diode sky130_fd_sc_hd__diode_2
}
set ::spare_tie sky130_fd_sc_hd__conb_1

# Regions, each with the registers whose clock leaves it may share
# A cluster is named spare_REGION_CELL. The north band of a domain holds its
# tap, stop controller and FIFO write side, all clocked by the domain's
# gated clock. The core side of a FIFO is its read pointer and the
# synchronizer of the write pointer.
set ::spare_regions {
    north0 {u_tap0.* u_stop0.* u_fifo0.gen_entry* u_fifo0.wptr_q* u_fifo0.u_rptr_sync.*}
    north1 {u_tap1.* u_stop1.* u_fifo1.gen_entry* u_fifo1.wptr_q* u_fifo1.u_rptr_sync.*}
    north2 {u_tap2.* u_stop2.* u_fifo2.gen_entry* u_fifo2.wptr_q* u_fifo2.u_rptr_sync.*}
    fifo0_core {u_fifo0.rptr_q* u_fifo0.u_wptr_sync.*}
    fifo1_core {u_fifo1.rptr_q* u_fifo1.u_wptr_sync.*}
    fifo2_core {u_fifo2.rptr_q* u_fifo2.u_wptr_sync.*}
    ring0 {u_ring0.*}
    ring1 {u_ring1.*}
    ring2 {u_ring2.*}
    cmd {u_cmd.*}
    aligner {u_aligner.*}
    framer {u_framer.*}
    pass_west {u_pass.stage1_*}
    pass_east {u_pass.stage2_*}
}

# Leaf load rule of the core tree's last level, which the flow settings give
set ::spare_leaf_registers $::env(CORE_LEAF_REGISTERS)
set ::spare_leaf_load_ff $::env(CORE_LEAF_LOAD_FF)
set ::spare_leaf_wire_ff_per_um $::env(CORE_LEAF_WIRE_FF_PER_UM)
