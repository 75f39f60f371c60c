# Supplies of cells added by this step
global_connect
