# Written by flow/views.tcl from build/das_frontend_portrait/6_final.odb.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO das_frontend
  FOREIGN das_frontend 0 0 ;
  CLASS BLOCK ;
  SIZE 1992.48 BY 3182.76 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.063900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.564900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 15.426000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.463500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.718000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 69.957000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 5.288400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 10.670948 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 49.070519 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.362997 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1593.38 0.8 1593.58 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.175423 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 177.741558 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1584.98 0.8 1585.18 ;
    END
  END core_rst_n
  PIN demod_config
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 83.288462 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 368.576008 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  567.26 3181.96 567.46 3182.76 ;
    END
  END demod_config
  PIN demod_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.039900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.544500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 87.921246 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 391.034799 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  575.9 3181.96 576.1 3182.76 ;
    END
  END demod_data[0]
  PIN demod_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  617.66 3181.96 617.86 3182.76 ;
    END
  END demod_data[10]
  PIN demod_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  621.98 3181.96 622.18 3182.76 ;
    END
  END demod_data[11]
  PIN demod_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  626.3 3181.96 626.5 3182.76 ;
    END
  END demod_data[12]
  PIN demod_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  630.62 3181.96 630.82 3182.76 ;
    END
  END demod_data[13]
  PIN demod_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  634.46 3181.96 634.66 3182.76 ;
    END
  END demod_data[14]
  PIN demod_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  638.78 3181.96 638.98 3182.76 ;
    END
  END demod_data[15]
  PIN demod_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.039900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.544500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 91.533883 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 410.086997 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  580.22 3181.96 580.42 3182.76 ;
    END
  END demod_data[1]
  PIN demod_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.874000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 40.113000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 85.129121 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 376.858975 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  584.06 3181.96 584.26 3182.76 ;
    END
  END demod_data[2]
  PIN demod_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 83.288462 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 368.576008 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  588.38 3181.96 588.58 3182.76 ;
    END
  END demod_data[3]
  PIN demod_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  592.7 3181.96 592.9 3182.76 ;
    END
  END demod_data[4]
  PIN demod_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.769000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.640500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 84.167583 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 372.532052 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  597.02 3181.96 597.22 3182.76 ;
    END
  END demod_data[5]
  PIN demod_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 83.288462 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 368.576008 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  600.86 3181.96 601.06 3182.76 ;
    END
  END demod_data[6]
  PIN demod_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  605.18 3181.96 605.38 3182.76 ;
    END
  END demod_data[7]
  PIN demod_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  609.5 3181.96 609.7 3182.76 ;
    END
  END demod_data[8]
  PIN demod_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.423077 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.477107 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  613.82 3181.96 614.02 3182.76 ;
    END
  END demod_data[9]
  PIN demod_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 83.288462 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 368.576008 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  571.58 3181.96 571.78 3182.76 ;
    END
  END demod_last
  PIN demod_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.554000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.673000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  563.42 3181.96 563.62 3182.76 ;
    END
  END demod_ready
  PIN demod_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.673000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 39.208500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.256411 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 367.220696 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  559.1 3181.96 559.3 3182.76 ;
    END
  END demod_valid
  PIN event_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.039900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 9.384900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.786000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.544500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 42.408000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.217000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 1.799077 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 8.208575 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  525.5 0 525.7 0.8 ;
    END
  END event_clk
  PIN event_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 10.077000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 45.526500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 84.484991 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 381.634616 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 235.1 0.8 235.3 ;
    END
  END event_rst_n
  PIN event_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  542.3 0 542.5 0.8 ;
    END
  END event_tdata[0]
  PIN event_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  584.06 0 584.26 0.8 ;
    END
  END event_tdata[10]
  PIN event_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  588.38 0 588.58 0.8 ;
    END
  END event_tdata[11]
  PIN event_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  592.7 0 592.9 0.8 ;
    END
  END event_tdata[12]
  PIN event_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  597.02 0 597.22 0.8 ;
    END
  END event_tdata[13]
  PIN event_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  600.86 0 601.06 0.8 ;
    END
  END event_tdata[14]
  PIN event_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  605.18 0 605.38 0.8 ;
    END
  END event_tdata[15]
  PIN event_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  609.5 0 609.7 0.8 ;
    END
  END event_tdata[16]
  PIN event_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  613.82 0 614.02 0.8 ;
    END
  END event_tdata[17]
  PIN event_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  617.66 0 617.86 0.8 ;
    END
  END event_tdata[18]
  PIN event_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  621.98 0 622.18 0.8 ;
    END
  END event_tdata[19]
  PIN event_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  546.62 0 546.82 0.8 ;
    END
  END event_tdata[1]
  PIN event_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  626.3 0 626.5 0.8 ;
    END
  END event_tdata[20]
  PIN event_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  630.62 0 630.82 0.8 ;
    END
  END event_tdata[21]
  PIN event_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  634.46 0 634.66 0.8 ;
    END
  END event_tdata[22]
  PIN event_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  638.78 0 638.98 0.8 ;
    END
  END event_tdata[23]
  PIN event_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  643.1 0 643.3 0.8 ;
    END
  END event_tdata[24]
  PIN event_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  647.42 0 647.62 0.8 ;
    END
  END event_tdata[25]
  PIN event_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  651.26 0 651.46 0.8 ;
    END
  END event_tdata[26]
  PIN event_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  655.58 0 655.78 0.8 ;
    END
  END event_tdata[27]
  PIN event_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  659.9 0 660.1 0.8 ;
    END
  END event_tdata[28]
  PIN event_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  664.22 0 664.42 0.8 ;
    END
  END event_tdata[29]
  PIN event_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  550.46 0 550.66 0.8 ;
    END
  END event_tdata[2]
  PIN event_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  668.06 0 668.26 0.8 ;
    END
  END event_tdata[30]
  PIN event_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  672.38 0 672.58 0.8 ;
    END
  END event_tdata[31]
  PIN event_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  554.78 0 554.98 0.8 ;
    END
  END event_tdata[3]
  PIN event_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  559.1 0 559.3 0.8 ;
    END
  END event_tdata[4]
  PIN event_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  563.42 0 563.62 0.8 ;
    END
  END event_tdata[5]
  PIN event_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  567.26 0 567.46 0.8 ;
    END
  END event_tdata[6]
  PIN event_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  571.58 0 571.78 0.8 ;
    END
  END event_tdata[7]
  PIN event_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  575.9 0 576.1 0.8 ;
    END
  END event_tdata[8]
  PIN event_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.458000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.241000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  580.22 0 580.42 0.8 ;
    END
  END event_tdata[9]
  PIN event_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.554000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.673000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  537.98 0 538.18 0.8 ;
    END
  END event_tlast
  PIN event_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.039900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.544500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.126551 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.870968 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  533.66 0 533.86 0.8 ;
    END
  END event_tready
  PIN event_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.554000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 38.673000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  529.82 0 530.02 0.8 ;
    END
  END event_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.159900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.486000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 36.895500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.867000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 1.963882 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 8.828922 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1589.18 0.8 1589.38 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.175423 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 177.741558 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 3041.96 0.8 3042.16 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.175423 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 177.741558 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1104.92 0.8 1105.12 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.569419 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 179.514541 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 911.3 0.8 911.5 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.569419 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 179.514541 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 717.26 0.8 717.46 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 38.575047 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 175.039869 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 523.64 0.8 523.84 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 46.133094 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 209.532375 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 330.02 0.8 330.22 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 79.684066 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 356.762821 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 136.4 0.8 136.6 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 45.424738 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 206.344771 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2848.34 0.8 2848.54 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 46.133094 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 209.532375 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2654.72 0.8 2654.92 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.569419 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 179.514541 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2461.1 0.8 2461.3 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 47.992530 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 217.899834 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2267.06 0.8 2267.26 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 38.575047 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 175.039869 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2073.44 0.8 2073.64 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 77.978938 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 349.583334 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1879.82 0.8 1880.02 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.963415 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 181.287524 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1686.2 0.8 1686.4 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.175423 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 177.741558 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1492.16 0.8 1492.36 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.061000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.454500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 39.175423 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 177.741558 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1298.54 0.8 1298.74 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 3046.16 0.8 3046.36 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1109.12 0.8 1109.32 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 915.5 0.8 915.7 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.46 0.8 721.66 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 527.84 0.8 528.04 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 334.22 0.8 334.42 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 140.6 0.8 140.8 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2852.54 0.8 2852.74 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2658.92 0.8 2659.12 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2465.3 0.8 2465.5 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.317000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 37.606500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2271.26 0.8 2271.46 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2077.64 0.8 2077.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1884.02 0.8 1884.22 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1690.4 0.8 1690.6 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1496.36 0.8 1496.56 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.933000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.878500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1302.74 0.8 1302.94 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.157000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 36.886500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.975207 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 122.067706 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1597.58 0.8 1597.78 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1904.54 41.36 1906.74 3141.4 ;
        RECT  1828.94 41.36 1831.14 3141.4 ;
        RECT  1753.34 41.36 1755.54 3141.4 ;
        RECT  1677.74 41.36 1679.94 3141.4 ;
        RECT  1602.14 41.36 1604.34 3141.4 ;
        RECT  1526.54 41.36 1528.74 3141.4 ;
        RECT  1450.94 41.36 1453.14 3141.4 ;
        RECT  1375.34 41.36 1377.54 3141.4 ;
        RECT  1299.74 41.36 1301.94 3141.4 ;
        RECT  1224.14 41.36 1226.34 3141.4 ;
        RECT  1148.54 41.36 1150.74 3141.4 ;
        RECT  1072.94 41.36 1075.14 3141.4 ;
        RECT  997.34 41.36 999.54 3141.4 ;
        RECT  921.74 41.36 923.94 3141.4 ;
        RECT  846.14 41.36 848.34 3141.4 ;
        RECT  770.54 41.36 772.74 3141.4 ;
        RECT  694.94 41.36 697.14 3141.4 ;
        RECT  619.34 41.36 621.54 3141.4 ;
        RECT  543.74 41.36 545.94 3141.4 ;
        RECT  468.14 41.36 470.34 3141.4 ;
        RECT  392.54 41.36 394.74 3141.4 ;
        RECT  316.94 41.36 319.14 3141.4 ;
        RECT  241.34 41.36 243.54 3141.4 ;
        RECT  165.74 41.36 167.94 3141.4 ;
        RECT  90.14 41.36 92.34 3141.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1942.34 41.36 1944.54 3141.4 ;
        RECT  1866.74 41.36 1868.94 3141.4 ;
        RECT  1791.14 41.36 1793.34 3141.4 ;
        RECT  1715.54 41.36 1717.74 3141.4 ;
        RECT  1639.94 41.36 1642.14 3141.4 ;
        RECT  1564.34 41.36 1566.54 3141.4 ;
        RECT  1488.74 41.36 1490.94 3141.4 ;
        RECT  1413.14 41.36 1415.34 3141.4 ;
        RECT  1337.54 41.36 1339.74 3141.4 ;
        RECT  1261.94 41.36 1264.14 3141.4 ;
        RECT  1186.34 41.36 1188.54 3141.4 ;
        RECT  1110.74 40.95 1112.94 3141.81 ;
        RECT  1035.14 40.95 1037.34 3141.81 ;
        RECT  959.54 40.95 961.74 3141.81 ;
        RECT  883.94 40.95 886.14 3141.81 ;
        RECT  808.34 40.95 810.54 3141.81 ;
        RECT  732.74 40.95 734.94 3141.81 ;
        RECT  657.14 40.95 659.34 3141.81 ;
        RECT  581.54 40.95 583.74 3141.81 ;
        RECT  505.94 40.95 508.14 3141.81 ;
        RECT  430.34 40.95 432.54 3141.81 ;
        RECT  354.74 40.95 356.94 3141.81 ;
        RECT  279.14 40.95 281.34 3141.81 ;
        RECT  203.54 40.95 205.74 3141.81 ;
        RECT  127.94 40.95 130.14 3141.81 ;
        RECT  52.34 40.95 54.54 3141.81 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 1992.480 3182.760 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 525.290 1.010 ;
      RECT 0.000 1.010 1992.480 3181.750 ;
      RECT 0.000 3181.750 558.890 3182.760 ;
      RECT 525.910 0.000 529.610 1.010 ;
      RECT 530.230 0.000 533.450 1.010 ;
      RECT 534.070 0.000 537.770 1.010 ;
      RECT 538.390 0.000 542.090 1.010 ;
      RECT 542.710 0.000 546.410 1.010 ;
      RECT 547.030 0.000 550.250 1.010 ;
      RECT 550.870 0.000 554.570 1.010 ;
      RECT 555.190 0.000 558.890 1.010 ;
      RECT 559.510 0.000 563.210 1.010 ;
      RECT 559.510 3181.750 563.210 3182.760 ;
      RECT 563.830 0.000 567.050 1.010 ;
      RECT 563.830 3181.750 567.050 3182.760 ;
      RECT 567.670 0.000 571.370 1.010 ;
      RECT 567.670 3181.750 571.370 3182.760 ;
      RECT 571.990 0.000 575.690 1.010 ;
      RECT 571.990 3181.750 575.690 3182.760 ;
      RECT 576.310 0.000 580.010 1.010 ;
      RECT 576.310 3181.750 580.010 3182.760 ;
      RECT 580.630 0.000 583.850 1.010 ;
      RECT 580.630 3181.750 583.850 3182.760 ;
      RECT 584.470 0.000 588.170 1.010 ;
      RECT 584.470 3181.750 588.170 3182.760 ;
      RECT 588.790 0.000 592.490 1.010 ;
      RECT 588.790 3181.750 592.490 3182.760 ;
      RECT 593.110 0.000 596.810 1.010 ;
      RECT 593.110 3181.750 596.810 3182.760 ;
      RECT 597.430 0.000 600.650 1.010 ;
      RECT 597.430 3181.750 600.650 3182.760 ;
      RECT 601.270 0.000 604.970 1.010 ;
      RECT 601.270 3181.750 604.970 3182.760 ;
      RECT 605.590 0.000 609.290 1.010 ;
      RECT 605.590 3181.750 609.290 3182.760 ;
      RECT 609.910 0.000 613.610 1.010 ;
      RECT 609.910 3181.750 613.610 3182.760 ;
      RECT 614.230 0.000 617.450 1.010 ;
      RECT 614.230 3181.750 617.450 3182.760 ;
      RECT 618.070 0.000 621.770 1.010 ;
      RECT 618.070 3181.750 621.770 3182.760 ;
      RECT 622.390 0.000 626.090 1.010 ;
      RECT 622.390 3181.750 626.090 3182.760 ;
      RECT 626.710 0.000 630.410 1.010 ;
      RECT 626.710 3181.750 630.410 3182.760 ;
      RECT 631.030 0.000 634.250 1.010 ;
      RECT 631.030 3181.750 634.250 3182.760 ;
      RECT 634.870 0.000 638.570 1.010 ;
      RECT 634.870 3181.750 638.570 3182.760 ;
      RECT 639.190 0.000 642.890 1.010 ;
      RECT 639.190 3181.750 1992.480 3182.760 ;
      RECT 643.510 0.000 647.210 1.010 ;
      RECT 647.830 0.000 651.050 1.010 ;
      RECT 651.670 0.000 655.370 1.010 ;
      RECT 655.990 0.000 659.690 1.010 ;
      RECT 660.310 0.000 664.010 1.010 ;
      RECT 664.630 0.000 667.850 1.010 ;
      RECT 668.470 0.000 672.170 1.010 ;
      RECT 672.790 0.000 1992.480 1.010 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 1992.480 136.190 ;
      RECT 0.000 136.810 1992.480 140.390 ;
      RECT 0.000 141.010 1992.480 234.890 ;
      RECT 0.000 235.510 1992.480 329.810 ;
      RECT 0.000 330.430 1992.480 334.010 ;
      RECT 0.000 334.630 1992.480 523.430 ;
      RECT 0.000 524.050 1992.480 527.630 ;
      RECT 0.000 528.250 1992.480 717.050 ;
      RECT 0.000 717.670 1992.480 721.250 ;
      RECT 0.000 721.870 1992.480 911.090 ;
      RECT 0.000 911.710 1992.480 915.290 ;
      RECT 0.000 915.910 1992.480 1104.710 ;
      RECT 0.000 1105.330 1992.480 1108.910 ;
      RECT 0.000 1109.530 1992.480 1298.330 ;
      RECT 0.000 1298.950 1992.480 1302.530 ;
      RECT 0.000 1303.150 1992.480 1491.950 ;
      RECT 0.000 1492.570 1992.480 1496.150 ;
      RECT 0.000 1496.770 1992.480 1584.770 ;
      RECT 0.000 1585.390 1992.480 1588.970 ;
      RECT 0.000 1589.590 1992.480 1593.170 ;
      RECT 0.000 1593.790 1992.480 1597.370 ;
      RECT 0.000 1597.990 1992.480 1685.990 ;
      RECT 0.000 1686.610 1992.480 1690.190 ;
      RECT 0.000 1690.810 1992.480 1879.610 ;
      RECT 0.000 1880.230 1992.480 1883.810 ;
      RECT 0.000 1884.430 1992.480 2073.230 ;
      RECT 0.000 2073.850 1992.480 2077.430 ;
      RECT 0.000 2078.050 1992.480 2266.850 ;
      RECT 0.000 2267.470 1992.480 2271.050 ;
      RECT 0.000 2271.670 1992.480 2460.890 ;
      RECT 0.000 2461.510 1992.480 2465.090 ;
      RECT 0.000 2465.710 1992.480 2654.510 ;
      RECT 0.000 2655.130 1992.480 2658.710 ;
      RECT 0.000 2659.330 1992.480 2848.130 ;
      RECT 0.000 2848.750 1992.480 2852.330 ;
      RECT 0.000 2852.950 1992.480 3041.750 ;
      RECT 0.000 3042.370 1992.480 3045.950 ;
      RECT 0.000 3046.570 1992.480 3182.760 ;
      RECT 1.010 136.190 1992.480 136.810 ;
      RECT 1.010 140.390 1992.480 141.010 ;
      RECT 1.010 234.890 1992.480 235.510 ;
      RECT 1.010 329.810 1992.480 330.430 ;
      RECT 1.010 334.010 1992.480 334.630 ;
      RECT 1.010 523.430 1992.480 524.050 ;
      RECT 1.010 527.630 1992.480 528.250 ;
      RECT 1.010 717.050 1992.480 717.670 ;
      RECT 1.010 721.250 1992.480 721.870 ;
      RECT 1.010 911.090 1992.480 911.710 ;
      RECT 1.010 915.290 1992.480 915.910 ;
      RECT 1.010 1104.710 1992.480 1105.330 ;
      RECT 1.010 1108.910 1992.480 1109.530 ;
      RECT 1.010 1298.330 1992.480 1298.950 ;
      RECT 1.010 1302.530 1992.480 1303.150 ;
      RECT 1.010 1491.950 1992.480 1492.570 ;
      RECT 1.010 1496.150 1992.480 1496.770 ;
      RECT 1.010 1584.770 1992.480 1585.390 ;
      RECT 1.010 1588.970 1992.480 1589.590 ;
      RECT 1.010 1593.170 1992.480 1593.790 ;
      RECT 1.010 1597.370 1992.480 1597.990 ;
      RECT 1.010 1685.990 1992.480 1686.610 ;
      RECT 1.010 1690.190 1992.480 1690.810 ;
      RECT 1.010 1879.610 1992.480 1880.230 ;
      RECT 1.010 1883.810 1992.480 1884.430 ;
      RECT 1.010 2073.230 1992.480 2073.850 ;
      RECT 1.010 2077.430 1992.480 2078.050 ;
      RECT 1.010 2266.850 1992.480 2267.470 ;
      RECT 1.010 2271.050 1992.480 2271.670 ;
      RECT 1.010 2460.890 1992.480 2461.510 ;
      RECT 1.010 2465.090 1992.480 2465.710 ;
      RECT 1.010 2654.510 1992.480 2655.130 ;
      RECT 1.010 2658.710 1992.480 2659.330 ;
      RECT 1.010 2848.130 1992.480 2848.750 ;
      RECT 1.010 2852.330 1992.480 2852.950 ;
      RECT 1.010 3041.750 1992.480 3042.370 ;
      RECT 1.010 3045.950 1992.480 3046.570 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 1992.480 3182.760 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 1992.480 3182.760 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 1992.480 39.310 ;
      RECT 0.000 39.310 50.700 3143.450 ;
      RECT 0.000 3143.450 1992.480 3182.760 ;
      RECT 56.180 39.310 126.300 39.720 ;
      RECT 56.180 39.720 88.500 3143.040 ;
      RECT 56.180 3143.040 126.300 3143.450 ;
      RECT 93.980 39.720 126.300 3143.040 ;
      RECT 131.780 39.310 201.900 39.720 ;
      RECT 131.780 39.720 164.100 3143.040 ;
      RECT 131.780 3143.040 201.900 3143.450 ;
      RECT 169.580 39.720 201.900 3143.040 ;
      RECT 207.380 39.310 277.500 39.720 ;
      RECT 207.380 39.720 239.700 3143.040 ;
      RECT 207.380 3143.040 277.500 3143.450 ;
      RECT 245.180 39.720 277.500 3143.040 ;
      RECT 282.980 39.310 353.100 39.720 ;
      RECT 282.980 39.720 315.300 3143.040 ;
      RECT 282.980 3143.040 353.100 3143.450 ;
      RECT 320.780 39.720 353.100 3143.040 ;
      RECT 358.580 39.310 428.700 39.720 ;
      RECT 358.580 39.720 390.900 3143.040 ;
      RECT 358.580 3143.040 428.700 3143.450 ;
      RECT 396.380 39.720 428.700 3143.040 ;
      RECT 434.180 39.310 504.300 39.720 ;
      RECT 434.180 39.720 466.500 3143.040 ;
      RECT 434.180 3143.040 504.300 3143.450 ;
      RECT 471.980 39.720 504.300 3143.040 ;
      RECT 509.780 39.310 579.900 39.720 ;
      RECT 509.780 39.720 542.100 3143.040 ;
      RECT 509.780 3143.040 579.900 3143.450 ;
      RECT 547.580 39.720 579.900 3143.040 ;
      RECT 585.380 39.310 655.500 39.720 ;
      RECT 585.380 39.720 617.700 3143.040 ;
      RECT 585.380 3143.040 655.500 3143.450 ;
      RECT 623.180 39.720 655.500 3143.040 ;
      RECT 660.980 39.310 731.100 39.720 ;
      RECT 660.980 39.720 693.300 3143.040 ;
      RECT 660.980 3143.040 731.100 3143.450 ;
      RECT 698.780 39.720 731.100 3143.040 ;
      RECT 736.580 39.310 806.700 39.720 ;
      RECT 736.580 39.720 768.900 3143.040 ;
      RECT 736.580 3143.040 806.700 3143.450 ;
      RECT 774.380 39.720 806.700 3143.040 ;
      RECT 812.180 39.310 882.300 39.720 ;
      RECT 812.180 39.720 844.500 3143.040 ;
      RECT 812.180 3143.040 882.300 3143.450 ;
      RECT 849.980 39.720 882.300 3143.040 ;
      RECT 887.780 39.310 957.900 39.720 ;
      RECT 887.780 39.720 920.100 3143.040 ;
      RECT 887.780 3143.040 957.900 3143.450 ;
      RECT 925.580 39.720 957.900 3143.040 ;
      RECT 963.380 39.310 1033.500 39.720 ;
      RECT 963.380 39.720 995.700 3143.040 ;
      RECT 963.380 3143.040 1033.500 3143.450 ;
      RECT 1001.180 39.720 1033.500 3143.040 ;
      RECT 1038.980 39.310 1109.100 39.720 ;
      RECT 1038.980 39.720 1071.300 3143.040 ;
      RECT 1038.980 3143.040 1109.100 3143.450 ;
      RECT 1076.780 39.720 1109.100 3143.040 ;
      RECT 1114.580 39.310 1992.480 39.720 ;
      RECT 1114.580 39.720 1146.900 3143.040 ;
      RECT 1114.580 3143.040 1992.480 3143.450 ;
      RECT 1152.380 39.720 1184.700 3143.040 ;
      RECT 1190.180 39.720 1222.500 3143.040 ;
      RECT 1227.980 39.720 1260.300 3143.040 ;
      RECT 1265.780 39.720 1298.100 3143.040 ;
      RECT 1303.580 39.720 1335.900 3143.040 ;
      RECT 1341.380 39.720 1373.700 3143.040 ;
      RECT 1379.180 39.720 1411.500 3143.040 ;
      RECT 1416.980 39.720 1449.300 3143.040 ;
      RECT 1454.780 39.720 1487.100 3143.040 ;
      RECT 1492.580 39.720 1524.900 3143.040 ;
      RECT 1530.380 39.720 1562.700 3143.040 ;
      RECT 1568.180 39.720 1600.500 3143.040 ;
      RECT 1605.980 39.720 1638.300 3143.040 ;
      RECT 1643.780 39.720 1676.100 3143.040 ;
      RECT 1681.580 39.720 1713.900 3143.040 ;
      RECT 1719.380 39.720 1751.700 3143.040 ;
      RECT 1757.180 39.720 1789.500 3143.040 ;
      RECT 1794.980 39.720 1827.300 3143.040 ;
      RECT 1832.780 39.720 1865.100 3143.040 ;
      RECT 1870.580 39.720 1902.900 3143.040 ;
      RECT 1908.380 39.720 1940.700 3143.040 ;
      RECT 1946.180 39.720 1992.480 3143.040 ;
  END
END das_frontend
END LIBRARY
