set sdc_mode flow
source constraints/das_frontend.sdc
