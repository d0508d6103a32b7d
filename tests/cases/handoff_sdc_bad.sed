# rp_idx[1], the slice's worst output at setup, with a 550 ps budget in place of 450 ps
/^set_output_delay 450\.0000 .* -max .*\[get_ports {rp_idx\[1\]}\]$/s/^set_output_delay 450\.0000 /set_output_delay 550.0000 /
