# buffers from repair at global route join the supplies, so that the routed database is whole before the
# final report connects them again
global_connect
