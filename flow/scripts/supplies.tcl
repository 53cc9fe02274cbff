# Buffers from timing repair join the supply nets before the placed database is written.
global_connect
