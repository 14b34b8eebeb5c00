# cal_tracker skew schedule

# One group a line: name, clock, clock pins (instance/pin patterns), planned offset in ps from the mean
# register arrival of its clock (negative is early), whether the clock script builds it, and the reason.
# The register-file entries stay on the balanced tree, because the placed timing shows the FMA's first
# product stage as the worst core path and not the register-file read.
set skew_schedule {
    {state_macros       clk_core   {u_state_ram.u_macro*/clk}     -100 built
     "read data to the register file, and hold on 265 inputs a macro"}
    {capture_read       clk_core   {u_cap_ram.*/rclk}             -60  built
     "read data to the correlator, and hold on the read address"}
    {capture_write      clk_sample {u_cap_ram.*/wclk}             -60  built
     "hold on 137 inputs a macro, which have no buffers"}
    {register_file      clk_core   {u_ekf_engine.register_file.*} 0    balanced
     "early read of the register file pays off only where the read stage is the worst core path"}
}

