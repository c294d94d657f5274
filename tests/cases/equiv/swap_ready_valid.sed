# hw_ready and st_valid trade drivers
s/(hw_ready)/(swap_ready_valid)/g
s/(st_valid)/(hw_ready)/g
s/(swap_ready_valid)/(st_valid)/g
