s/strobe_q <= tx_strobe \&\& strobe_live \&\& !strobe_q;/strobe_q <= tx_strobe \&\& strobe_live;/
