/^set_input_delay /s/\([{ ]\)hash_push_valid\([ }]\)/\1\2/
