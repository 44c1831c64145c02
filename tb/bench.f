// ==============================================================
// bench.f  Testbench sources in compile order
// ==============================================================
tb/wmc_tb_pkg.sv
tb/wmc_sm_driver.sv
tb/wmc_cache_model.sv
tb/wmc_register_driver.sv
tb/wmc_scoreboard.sv
tb/wmc_tb.sv
