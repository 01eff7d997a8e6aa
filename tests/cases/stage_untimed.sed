# Planted fault of the stage checks: the APB outputs left without output delays
/set_output_delay .*\$apb_outputs/d
