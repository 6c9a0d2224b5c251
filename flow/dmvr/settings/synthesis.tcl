# dmvr synthesis settings

# Clock and the drive and load that ABC maps for
set clock_period_ps 909
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
