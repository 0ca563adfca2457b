set sdc_mode shift
source constraints/das_frontend.sdc
