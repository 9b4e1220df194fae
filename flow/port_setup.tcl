# Kit views and tool settings shared by the OpenROAD stages of mapper_port
set platform $::env(PLATFORM)
set out $::env(PORT_OUT)
set_thread_count $::env(THREADS)

