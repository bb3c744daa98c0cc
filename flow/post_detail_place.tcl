# buffers from repair and placement join the supplies
global_connect
