# Router settings for the layout stages

# Pin the effort, which the database does not keep, so that runs repeat
set_effort normal

# Have placement, repair and reports foretell sign-off's timing
set_signoff_aim
