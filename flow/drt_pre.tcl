set_thread_count $::env(DETAILED_ROUTE_THREADS)
