# Protocol models, standalone

include model.mk
