s/(we ? wdata : '0)/(we ? '0 : wdata)/
