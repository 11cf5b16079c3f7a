/assign control_enable =/s/({cfg_relu, cfg_shift, cfg_clear} != {config_q, clear_q}) || //
