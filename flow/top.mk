# mapper_top stages

.PHONY: top
