/cfg_timeout\[3\]/s/^set_input_delay 650\.0000 /set_input_delay 640.0000 /
