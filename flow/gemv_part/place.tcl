# gemv_part placement hook

# Put the buffers of repair on the supplies
global_connect
