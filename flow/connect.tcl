# Buffers and resized cells from placement join the supply nets here, since
# ORFS connects them only in its final report.
global_connect
