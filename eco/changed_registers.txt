# ============================================================================
# changed_registers.txt   registers whose next state the ECO changes
# ============================================================================

# Angle unit, through the skip decision and the iteration clock enable
u_core.u_rot.u_cordic.done
u_core.u_rot.u_cordic.skip
u_core.u_rot.u_cordic.count[0]
u_core.u_rot.u_cordic.count[1]
u_core.u_rot.u_cordic.count[2]
u_core.u_rot.u_cordic.count[3]
u_core.u_rot.u_cordic.mode_rotate
u_core.u_rot.u_cordic.state[2]
u_core.u_rot.u_cordic.x[0]
u_core.u_rot.u_cordic.x[1]
u_core.u_rot.u_cordic.x[2]
u_core.u_rot.u_cordic.x[3]
u_core.u_rot.u_cordic.x[4]
u_core.u_rot.u_cordic.x[5]
u_core.u_rot.u_cordic.x[6]
u_core.u_rot.u_cordic.x[7]
u_core.u_rot.u_cordic.x[8]
u_core.u_rot.u_cordic.x[9]
u_core.u_rot.u_cordic.x[10]
u_core.u_rot.u_cordic.x[11]
u_core.u_rot.u_cordic.x[12]
u_core.u_rot.u_cordic.x[13]
u_core.u_rot.u_cordic.x[14]
u_core.u_rot.u_cordic.x[15]
u_core.u_rot.u_cordic.x[16]
u_core.u_rot.u_cordic.x[17]
u_core.u_rot.u_cordic.x[18]
u_core.u_rot.u_cordic.x[19]
u_core.u_rot.u_cordic.y[0]
u_core.u_rot.u_cordic.y[1]
u_core.u_rot.u_cordic.y[2]
u_core.u_rot.u_cordic.y[3]
u_core.u_rot.u_cordic.y[4]
u_core.u_rot.u_cordic.y[5]
u_core.u_rot.u_cordic.y[6]
u_core.u_rot.u_cordic.y[7]
u_core.u_rot.u_cordic.y[8]
u_core.u_rot.u_cordic.y[9]
u_core.u_rot.u_cordic.y[10]
u_core.u_rot.u_cordic.y[11]
u_core.u_rot.u_cordic.y[12]
u_core.u_rot.u_cordic.y[13]
u_core.u_rot.u_cordic.y[14]
u_core.u_rot.u_cordic.y[15]
u_core.u_rot.u_cordic.y[16]
u_core.u_rot.u_cordic.y[17]
u_core.u_rot.u_cordic.y[18]
u_core.u_rot.u_cordic.y[19]
u_core.u_rot.u_cordic.z[0]
u_core.u_rot.u_cordic.z[1]
u_core.u_rot.u_cordic.z[2]
u_core.u_rot.u_cordic.z[3]
u_core.u_rot.u_cordic.z[4]
u_core.u_rot.u_cordic.z[5]
u_core.u_rot.u_cordic.z[6]
u_core.u_rot.u_cordic.z[7]
u_core.u_rot.u_cordic.z[8]

# Capability version, loaded into the ring's read shift register
u_core.u_ring.u_frame.read_shift[24]
