fe6ce73624589954fb3fd2abe3e03ffb1c5790de205e8f4a34e529c3d91c68fb  oec_top.gds
d137f81f203668a1aaf60cf3ad2c2d558a278c4df1a0c93bc86d7e4b7aef410a  oec_top.def
d0bb31d09ef20dd53a4858811b37c374813167f2bd98c1ee39287839e8cccc13  oec_top.v
