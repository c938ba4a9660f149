# Port buffer settings

# Keep every port buffer through later repairs, because repair otherwise removes those that gain no time.
set_opt_config -keep_port_buffers 1
