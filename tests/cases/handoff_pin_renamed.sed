s/^  PIN cmd_valid\[3\]$/  PIN cmd_vaild[3]/
s/^  END cmd_valid\[3\]$/  END cmd_vaild[3]/
