# Flash port: the command ready falls only when the spare is loaded while it is full
s/cmd_ready <= ~(spare_load | (spare_valid \& ~command_free));/cmd_ready <= ~(spare_load \& (spare_valid \& ~command_free));/
