/get_ports {fill_data\[3\]}\]$/s/^set_input_delay 480\.0000 \(.*-max\)/set_input_delay 470.0000 \1/
