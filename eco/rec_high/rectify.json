{
 "module": "rec_high_rectify",
 "source": "rectify.v",
 "inputs": {
  "old_data[0]": {
   "point": "u_reg_bridge.response_read_data[0]$_DFFE_PP_"
  },
  "old_data[1]": {
   "point": "u_reg_bridge.response_read_data[1]$_DFFE_PP_"
  },
  "old_data[2]": {
   "point": "u_reg_bridge.response_read_data[2]$_DFFE_PP_"
  },
  "old_data[3]": {
   "point": "u_reg_bridge.response_read_data[3]$_DFFE_PP_"
  },
  "old_data[4]": {
   "point": "u_reg_bridge.response_read_data[4]$_DFFE_PP_"
  },
  "old_data[5]": {
   "point": "u_reg_bridge.response_read_data[5]$_DFFE_PP_"
  },
  "old_data[6]": {
   "point": "u_reg_bridge.response_read_data[6]$_DFFE_PP_"
  },
  "old_data[7]": {
   "point": "u_reg_bridge.response_read_data[7]$_DFFE_PP_"
  },
  "old_data[8]": {
   "point": "u_reg_bridge.response_read_data[8]$_DFFE_PP_"
  },
  "access_valid_n": {
   "register": "u_reg_bridge.access_valid$_SDFFE_PN0P_",
   "pin": "QN"
  },
  "access_address_n[0]": {
   "register": "u_reg_bridge.access_address[0]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[1]": {
   "register": "u_reg_bridge.access_address[1]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[2]": {
   "register": "u_reg_bridge.access_address[2]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[3]": {
   "register": "u_reg_bridge.access_address[3]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[4]": {
   "register": "u_reg_bridge.access_address[4]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[5]": {
   "register": "u_reg_bridge.access_address[5]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[6]": {
   "register": "u_reg_bridge.access_address[6]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[7]": {
   "register": "u_reg_bridge.access_address[7]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[8]": {
   "register": "u_reg_bridge.access_address[8]$_DFFE_PP_",
   "pin": "QN"
  },
  "access_address_n[9]": {
   "register": "u_reg_bridge.access_address[9]$_DFFE_PP_",
   "pin": "QN"
  },
  "record_high_n[0]": {
   "register": "u_reg_file.record_high[0]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[1]": {
   "register": "u_reg_file.record_high[1]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[2]": {
   "register": "u_reg_file.record_high[2]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[3]": {
   "register": "u_reg_file.record_high[3]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[4]": {
   "register": "u_reg_file.record_high[4]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[5]": {
   "register": "u_reg_file.record_high[5]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[6]": {
   "register": "u_reg_file.record_high[6]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[7]": {
   "register": "u_reg_file.record_high[7]$_SDFFE_PP0N_",
   "pin": "QN"
  },
  "record_high_n[8]": {
   "register": "u_reg_file.record_high[8]$_SDFFE_PP0N_",
   "pin": "QN"
  }
 },
 "outputs": {
  "new_data[0]": "u_reg_bridge.response_read_data[0]$_DFFE_PP_",
  "new_data[1]": "u_reg_bridge.response_read_data[1]$_DFFE_PP_",
  "new_data[2]": "u_reg_bridge.response_read_data[2]$_DFFE_PP_",
  "new_data[3]": "u_reg_bridge.response_read_data[3]$_DFFE_PP_",
  "new_data[4]": "u_reg_bridge.response_read_data[4]$_DFFE_PP_",
  "new_data[5]": "u_reg_bridge.response_read_data[5]$_DFFE_PP_",
  "new_data[6]": "u_reg_bridge.response_read_data[6]$_DFFE_PP_",
  "new_data[7]": "u_reg_bridge.response_read_data[7]$_DFFE_PP_",
  "new_data[8]": "u_reg_bridge.response_read_data[8]$_DFFE_PP_"
 }
}
