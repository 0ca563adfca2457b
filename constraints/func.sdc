set sdc_mode func
source constraints/das_frontend.sdc
