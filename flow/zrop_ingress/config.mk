export DESIGN_NAME = zrop_ingress
include flow/common.mk

include flow/zrop_ingress/place.mk
