/-min .*get_ports {fill_data\[[0-9]*\]}\]$/s/^set_input_delay 0\.0000 /set_input_delay -60.0000 /
